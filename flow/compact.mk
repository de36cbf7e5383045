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
