# Release 1.0.1: release 1.0's settings, outline, pins, trunks and taps, with the ECO after detailed
# routing at sign-off's scaled extraction that every later layout has. Without it one driver stood
# 6% over its capacitance limit at sign-off, and the grade's settings left 3 tracks in the gap
# column and two tag-strip bins over 60% (run base-01).
BASE_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(BASE_SETTINGS_DIR)/config.mk

export POST_DETAIL_ROUTE_TCL = $(BASE_SETTINGS_DIR)/route_eco.tcl
