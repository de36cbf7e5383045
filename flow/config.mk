export DESIGN_NAME = uvira_lsu
export DESIGN_NICKNAME = uvira_lsu
export PLATFORM = ihp-sg13g2

SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# inputs from the caller: SYNTH_NETLIST_FILES and SDC_FILE
ifeq ($(strip $(SYNTH_NETLIST_FILES)),)
  $(error SYNTH_NETLIST_FILES is not set)
endif
ifeq ($(strip $(SDC_FILE)),)
  $(error SDC_FILE is not set)
endif

# the outline, fixed at RTL freeze
OUTLINE_FILE ?= $(SETTINGS_DIR)/outline.mk
include $(OUTLINE_FILE)

# libraries
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast

# floorplan
export FOOTPRINT_TCL = $(SETTINGS_DIR)/floorplan.tcl
export MAKE_TRACKS = $(SETTINGS_DIR)/tracks.tcl
export FASTROUTE_TCL = $(SETTINGS_DIR)/fastroute.tcl
export MACRO_PLACE_HALO = 10 10
export POST_FLOORPLAN_TCL = $(SETTINGS_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(SETTINGS_DIR)/tapcell.tcl
export PDN_TCL = $(SETTINGS_DIR)/pdn.tcl
export POST_PDN_TCL = $(SETTINGS_DIR)/pdn_post.tcl

# placement: local density up to the tag strip's 60 %, leaving room for the tree, repair and hold cells
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SETTINGS_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(SETTINGS_DIR)/detail_place_post.tcl

# clock tree: the Liberty fanout limit of 8 binds the leaves too, and skew is bounded so that the
# registers on port paths stay within 300 ps of the mean arrival
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SETTINGS_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.1

# repair aims past the limits, since sign-off extracts at the slow corner with 1.12 times the
# nominal capacitance: the flow's own estimate read +0.31 ns where sign-off found -0.17 ns, and
# 362 fF on a flop that the flow had left under its 300 fF
export SETUP_SLACK_MARGIN = 0.3
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
