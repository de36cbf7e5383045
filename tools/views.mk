# Command lines of the hand-off views: timing models and abstract, and each mode's constraints.
# The layout's stages do not sum this file, so a change here reruns the views alone.

# The models and constraints run at their own thread count, which the layout's sums leave out.
VIEWS_THREADS := 4
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_LOGS := build/views-logs
SLOW_LIBS := $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# One timing corner a session, each with the parasitics of its RC corner, from a copy of the final constraints
# without their driving cells, which name the slow library and would enter every arc of the view.
# VIEWS_ORFS names the flow variant whose results the views are written from.
VIEWS_ORFS ?= $(ORFS)
define write-abstracts
	ln -sf 6_final.odb $(FLOW_RESULTS)/6_views.odb
	grep -v '^set_driving_cell' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_views.sdc
	for pair in slow:rcmax typ:rcnom fast:rcmin; do \
		corner=$${pair%%:*}; \
		ln -sf $(abspath $(VIEWS_DIR))/$(TOP)_$${pair##*:}.spef $(FLOW_RESULTS)/6_views.spef; \
		$(VIEWS_ORFS) NUM_CORES=$(VIEWS_THREADS) CORNERS=$$corner ABSTRACT_SOURCE=6_views do-generate_abstract \
			> $(VIEWS_LOGS)/abstract_$$corner.log 2>&1 || { tail -20 $(VIEWS_LOGS)/abstract_$$corner.log; exit 1; }; \
		! grep -E '\[(WARNING|ERROR) STA-[0-9]+\]' $(VIEWS_LOGS)/abstract_$$corner.log || exit 1; \
		cp $(FLOW_RESULTS)/$(TOP)_$$corner.lib $(VIEWS_DIR)/$(TOP)_$$corner.lib; \
	done
	cp $(FLOW_RESULTS)/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef
endef

# each mode's constraints as the timer holds them, read at all three corners
define write-mode-sdcs
	for mode in $(MODES); do \
		SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" VIEWS_ODB=$(VIEWS_ODB) \
		SLOW_SPEF=$(VIEWS_DIR)/$(TOP)_rcmax.spef TYP_SPEF=$(VIEWS_DIR)/$(TOP)_rcnom.spef FAST_SPEF=$(VIEWS_DIR)/$(TOP)_rcmin.spef \
		MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc \
		$(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) scripts/write_mode_sdc.tcl > $(VIEWS_LOGS)/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(VIEWS_LOGS)/sdc_$$mode.log; exit 1; }; \
		! grep -E '\[(WARNING|ERROR) STA-[0-9]+\]' $(VIEWS_LOGS)/sdc_$$mode.log || exit 1; \
	done
endef
