# The 150 MHz grade: release 1.1's function in release 1.0's outline, pins, grid and taps. Its
# settings are release 1.0's, except for those that the shorter cycle needs.
FAST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FAST_DIR)/config.mk
