# The 32 KB derivative: release 1.1's function with 512 sets, in 512-deep macros and an outline of
# its own. Its settings start from those that closed the 150 MHz grade.
K32_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUTLINE_FILE := $(K32_SETTINGS_DIR)/outline_32k.mk
include $(K32_SETTINGS_DIR)/config.mk

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# floorplan: a 60 um strip between the east column and the core edge, where the write-back select's
# wires from the capture registers of ways 1 and 2 ran north and south to the write data pins past
# the 191 um rows, 213 tracks over in a strip of 10 um (run 32k-01); and a band that leaves about
# 140 um between each tag pair for the band's east-west wiring, which at the east pair's west end
# overflowed by 51 tracks at 77 um (run 32k-01) and by 9 at 123 um (run 32k-04). Channels of
# 220 um rather than 215 gave the same 3 tracks at the gap column's east mouths with 0.47 ns more
# setup before the route ECO (runs 32k-05, 32k-06).
export EAST_STRIP = 60
export CHANNEL_SHARES = 220 526 220

# each tag at least 2 um from its data row: snapped to the rows, the tags stood 1.44 um from the rows of
# ways 1 and 2, and the design-rule check found 547 markers of NW.b1 between the macros' wells (run 32k-07)
export TAG_ROW_CLEARANCE = 2

# grid: straps over the macro columns at twice the pitch, clear of the gap column and the channel mouths;
# four a column rather than five, so that the first stands 162 um from the column's edge, past the west
# end of the east tag pair's passage, where the stacked vias of a pair at 86 um took the tracks of 7 of
# the 8 gcell edges over (run 32k-03)
export GRID_COLUMN_STRAP_PITCH = 151.2
export GRID_MOUTH_CLEARANCE = 90

# clock tree: buffers 400 um apart, a skew bound of 0.15 ns, and each clock gate at the middle of its registers
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.15
export CLOCK_GATES_AT_SINKS = 1

# each capture group clocked at least 0.2 ns after its macro: the tree brought one group 0.23 ns
# before its macro, which left the 512-deep read +0.005 ns (run 32k-01)
export CAPTURE_CLOCK_OFFSET = 0.20

# ECO on the routed database at sign-off's scaled extraction, for slew as well as capacitance
export POST_DETAIL_ROUTE_TCL = $(K32_SETTINGS_DIR)/route_eco.tcl
export ROUTE_ECO_SLEW = 1

# each signal port's buffer at its pin, held there through repair and the route ECO: global placement
# left the buffer of s_axil_araddr[4] 1,244 um from its north pin, and the Liberty view lumped that
# wire into the pin, 43.5 ps pessimistic on the AXI4-Lite inputs' setup at the slow corner (run 32k-09)
export PORT_BUFFERS_AT_PINS = 1

# read data by way: capture registers at the macro pins, and each pair's read logic along its pin edges
export READ_DATA_AT_PINS = fence
export ARRAY_PLACE = tag-capture

export HOLD_SLACK_MARGIN = 0.15
