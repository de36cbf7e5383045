# The 150 MHz grade: release 1.1's function in release 1.0's outline, pins, trunks and taps. Its
# settings are release 1.0's, except for those that the shorter cycle needs.
FAST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FAST_DIR)/config.mk

# grid: straps over the macro columns at twice the pitch, clear of the gap column and the channel
# mouths, as in the derivative; the first strap column east of the gap column took 2 or 3 of the
# 22 horizontal tracks at channel B's east mouth (run fast-01). The trunks under the taps keep
# release 1.0's width.
export GRID_COLUMN_STRAP_PITCH = 151.2
export GRID_MOUTH_CLEARANCE = 40

# clock tree: buffers 400 um apart and a skew bound of 0.15 ns, as planned for the derivative, and
# each clock gate at the middle of its registers; release 1.0's tree of 100 um put 0.4 to 1.0 ns
# between launch and capture on the failing paths (run fast-01)
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.15
export CLOCK_GATES_AT_SINKS = 1

# ECO on the routed database at sign-off's scaled extraction: the flow's own timing read +0.05 ns
# where sign-off found -0.22 ns (run fast-01)
export POST_DETAIL_ROUTE_TCL = $(FAST_DIR)/route_eco.tcl

# read data by way: each data and tag capture register beside its macro's output pin through global
# placement, and the logic that only its pair of ways reaches in strips along that pair's pin edges;
# release 1.1's capture registers stood 392 um from their pins on average, so that a buffer, a
# 355 fF wire and the setup at its slew took 1.63 ns after the macro's read (run trace-03)
export READ_DATA_AT_PINS = fence
export ARRAY_PLACE = tag-capture

# hold repair with a margin of 0.15 ns: at 0.1 the data macros' BIST address inputs, whose hold time
# is 0.313 ns at the fast corner, missed hold at sign-off by 0.011 ns (run fast-04)
export HOLD_SLACK_MARGIN = 0.15

# route ECO: a port buffer among a driver's far loads goes behind the new buffer as any other load
# (run fast-13: three AXI4 address registers at 310 to 356 fF against 300 fF, their port buffers
# far from them), and the BIST address input of data macro w0 b0 gets an antenna diode (run
# fast-13: Metal2 at a ratio of 208 against 200 in sign-off's check, none in the flow's)
export ROUTE_ECO_PORT_LOADS = 1
export ROUTE_ECO_DIODES = u_data_w0_b0.u_macro/A_BIST_ADDR[2]
