# Releases 1.0.1 and 1.1.1: release 1.0's outline, pins, trunks and taps, laid out with the settings
# that closed the 150 MHz grade in them. With release 1.0's own settings the last incremental route
# before detailed routing left 18 and 63 gcell edges over, and one driver of release 1.0.1 stood 6%
# over its capacitance limit at sign-off, which the ECO after detailed routing mends (run base-01).
include $(dir $(lastword $(MAKEFILE_LIST)))fast.mk
