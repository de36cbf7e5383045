# The low-power part: release 1.1's function with clock gates, in release 1.0's outline, pins, trunks
# and taps. Its settings start from those that closed the 150 MHz grade in this outline.
LP_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_SETTINGS_DIR)/config.mk

# grid: straps over the macro columns at twice the pitch, clear of the gap column and the channel mouths;
# four a column rather than five, so that the last stands 162 um from the column's east edge rather than
# 93 um, where its stacked vias took the tracks of the 5 gcell edges over at the mouth between the rows
# of ways 2 and 3 (run lp-02)
export GRID_COLUMN_STRAP_PITCH = 151.2
export GRID_MOUTH_CLEARANCE = 90

# clock tree: buffers 400 um apart rather than 100, a skew bound of 0.15 ns, and each clock gate at the
# middle of its registers, so that the tree below a gate is short and stops with it
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.15
export CLOCK_GATES_AT_SINKS = 1

# ECO on the routed database at sign-off's scaled extraction
export POST_DETAIL_ROUTE_TCL = $(LP_SETTINGS_DIR)/route_eco.tcl

# read data by way: capture registers at the macro pins, and each pair's read logic along its pin edges
export READ_DATA_AT_PINS = fence
export ARRAY_PLACE = tag-capture

export HOLD_SLACK_MARGIN = 0.15

# route ECO: the far loads are those beyond half the farthest load's distance (run lp-06: the load
# word register s4_word[21] at 309.5 fF against 300 fF after the ECO, one of its two loads, both
# 1,175 um away, still on its wire)
export ROUTE_ECO_FAR_BY_DISTANCE = 1
