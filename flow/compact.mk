# The compact derivative: release 1.1's netlist in an outline of at most 2,890,000 um2. Its
# settings are release 1.0's, except for those that the outline needs.
COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUTLINE_FILE := $(COMPACT_DIR)/outline_compact.mk
include $(COMPACT_DIR)/config.mk

# floorplan: the fuse bank is the same part as before, so its size is given and not a share of W and H
export FUSE_KEEPOUT = 346.61 288.79

# rows: none in the gap column beside the macro rows, where no strap would feed them
export GAP_ROWS_AT_MACROS = 0

# pins: the keep-out leaves channel B a mouth of 60 um onto the west region, so the request
# ports, whose address fans out to every macro, stand at the top of the west edge and the
# fetch and response ports at its foot
export WEST_PORT_ORDER = fe_* ex_rsp_* ex_req_*

# grid: trunks sized for 8 mV at 1.25 times the measured power of release 1.1 rather than the first
# estimate, and straps over the macro columns at twice the pitch, clear of the gap column and the
# channel mouths, so that their stacked vias leave the mouths their tracks
export GRID_POWER_W = 0.058125
export GRID_COLUMN_STRAP_PITCH = 151.2
export GRID_MOUTH_CLEARANCE = 40

# Release 1.3: the clock tree planned for the outline (specification, section Release 1.3)
# the clock ports over the middle of the gap column, so that the root stands at the middle of the
# die's width and the trunk runs down the gap column
export CLOCK_PINS = gap
# each clock gate at the middle of its registers after global placement
export CLOCK_GATES_AT_SINKS = 1
# buffers 400 um apart: at that distance the slow corner's stage delay is 0.47 ns/mm against
# 1.12 ns/mm at 100 um, and the slew at the next buffer 0.079 ns at the typical corner, about half
# of the 0.150 ns clock pin limit (scripts/clock_buffer_distance.py); the skew bound of 0.15 ns leaves
# the 0.07 ns that the builder expects routing to add within the 0.30 ns target at the registers
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.15

# read data by way: each capture register beside its macro's output pin through global placement,
# and the logic that only its pair of ways reaches in strips along that pair's pin edges
# (specification, section Release 1.3, Plan: read-data placement by way)
export READ_DATA_AT_PINS = fence

# ECO on the routed database: drivers over their capacitance limit at sign-off's slow-corner extraction
# are resized or get a buffer (run compact-15: three buffers at 301 to 318 fF against 300 fF), cells on
# paths under 0.12 ns of setup at that extraction are resized (run compact-24), and their nets are
# routed again
export POST_DETAIL_ROUTE_TCL = $(COMPACT_DIR)/route_eco.tcl

# Release 1.4: register arrays held by regions through global placement (arrays_place.tcl); the
# LRU array in one piece in the band at 0.72 of its area before repair, the rest at 0.60
export ARRAY_PLACE = lru miss-table store-buffer rsp-queue wb-buffer tag-capture
export LRU_DENSITY = 0.72
export ARRAY_DENSITY = 0.60
export ARRAY_WEST_MARGIN = 40
export MISS_TABLE_OFFSET = 150

# pins: the AXI read address with the read data beside channel A, and the write address and
# response with the write data beside channel B, so that no AXI wire runs along the east edge past
# a macro row (runs compact-19 and -20)
export EAST_PORTS_BY_CHANNEL = 1
