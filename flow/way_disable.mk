# Release 1.1.1: release 1.1's function in release 1.0's outline, pins, trunks and taps, laid out
# with the settings that closed the 150 MHz grade there. With release 1.0's settings and the ECO
# after detailed routing the last route before detailed routing left 31 gcell edges over, with
# these 2 (run base-01).
include $(dir $(lastword $(MAKEFILE_LIST)))fast.mk
