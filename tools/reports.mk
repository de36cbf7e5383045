# layout reports that run in the layout tool; the Makefile names only the variables and recipes below

LAYPNR ?= /usr/local/bin/laypnr
REPORT_THREADS ?= 3
REPORT_FLOW ?= $(FLOW_DIR)
REPORT_RESULTS = $(REPORT_FLOW)/results/ihp-sg13g2/$(TOP)/base
REPORT_LOGS = $(REPORT_FLOW)/logs/ihp-sg13g2/$(TOP)/base
REPORT_REPORTS = $(REPORT_FLOW)/reports/ihp-sg13g2/$(TOP)/base
REPORTS_DIR ?= build/reports
REPORT_SLOW_LIBS = $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)
REPORT_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# run flow script $(1) in the folder $(2), with the settings $(3), and show the lines matching $(4)
define run-layout-report
	rm -rf $(2)
	mkdir -p $(2)
	$(3) $(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) $(1) > $(2)/report.log 2>&1; status=$$?; \
		grep -E '$(4)' $(2)/report.log; \
		[ $$status -eq 0 ] || { tail -3 $(2)/report.log; echo "$(1) failed (exit $$status)"; exit 1; }
endef

# gap column on a global route that has run, the flow's own unless named, with the routed wires
# of the final layout
GAP_GUIDE_FILE ?= $(REPORT_RESULTS)/route.guide
GAP_CONGESTION_REPORT ?= $(REPORT_REPORTS)/congestion_post_recover_power.rpt
GAP_ROUTE_LOG ?= $(REPORT_LOGS)/5_1_grt.log
define report-gap-column
	$(call run-layout-report,flow/congestion.tcl,$(REPORTS_DIR)/gap-column,\
		STAGE_ODB=$(REPORT_RESULTS)/6_final.odb GUIDE_FILE=$(GAP_GUIDE_FILE) \
		CONGESTION_REPORT=$(GAP_CONGESTION_REPORT) \
		ROUTE_LOG=$(GAP_ROUTE_LOG) REPORT_DIR=$(REPORTS_DIR)/gap-column,FLW-09)
endef

# gap column on a fresh global route of the clock tree stage
GAP_FRESH_ODB ?= $(REPORT_RESULTS)/4_cts.odb
define report-gap-column-fresh
	$(call run-layout-report,flow/congestion.tcl,$(REPORTS_DIR)/gap-column-fresh,\
		STAGE_ODB=$(GAP_FRESH_ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 REPORT_DIR=$(REPORTS_DIR)/gap-column-fresh,FLW-09)
endef

# insertion and skew after the tree, estimated, and on the final layout, extracted
CLOCKS_CTS_RESULTS ?= $(REPORT_RESULTS)
define report-clocks
	$(call run-layout-report,flow/clock_report.tcl,$(REPORTS_DIR)/clocks-cts,\
		LIB_FILES="$(REPORT_SLOW_LIBS)" STAGE_ODB=$(CLOCKS_CTS_RESULTS)/4_cts.odb STAGE_SDC=$(CLOCKS_CTS_RESULTS)/4_cts.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR),^(parasitics|clock|between))
	$(call run-layout-report,flow/clock_report.tcl,$(REPORTS_DIR)/clocks-final,\
		LIB_FILES="$(REPORT_SLOW_LIBS)" STAGE_ODB=$(REPORT_RESULTS)/6_final.odb STAGE_SDC=$(REPORT_RESULTS)/6_final.sdc \
		STAGE_SPEF=$(REPORT_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR),^(parasitics|clock|between))
endef

# stand-in voltage files from a static estimate at a flat activity, for when no sign-off run has written them;
# the estimate writes beside its database, so it reads a link to the final one in its own folder
IR_ACTIVITY ?= 0.1
define report-ir-estimate
	rm -rf $(REPORTS_DIR)/ir-estimate
	mkdir -p $(REPORTS_DIR)/ir-estimate
	ln -s $(abspath $(REPORT_RESULTS))/6_final.odb $(REPORTS_DIR)/ir-estimate/final.odb
	TYP_LIB_FILES="$(REPORT_TYP_LIBS)" STAGE_ODB=$(REPORTS_DIR)/ir-estimate/final.odb \
	SDC_FILE=$(REPORT_RESULTS)/6_final.sdc PLATFORM_DIR=$(PLATFORM_DIR) ACTIVITY=$(IR_ACTIVITY) \
	$(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) flow/ir_estimate.tcl > $(REPORTS_DIR)/ir-estimate/report.log 2>&1 \
		|| { tail -5 $(REPORTS_DIR)/ir-estimate/report.log; exit 1; }
	mv $(REPORTS_DIR)/ir-estimate/final_VDD.voltage.csv $(REPORTS_DIR)/ir-estimate/VDD.voltage.csv
	mv $(REPORTS_DIR)/ir-estimate/final_VSS.voltage.csv $(REPORTS_DIR)/ir-estimate/VSS.voltage.csv
	grep -E '^(Net|Total power|Worstcase IR drop)' $(REPORTS_DIR)/ir-estimate/report.log
endef

# worst slack of the paths between the two clocks, one mode and one corner a session, on the sign-off's parasitics
REPORT_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
define report-crossings
	rm -rf $(REPORTS_DIR)/crossings
	mkdir -p $(REPORTS_DIR)/crossings
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		case $$corner in slow*) libs="$(REPORT_SLOW_LIBS)";; *) libs="$(REPORT_FAST_LIBS)";; esac; \
		for sdc in $(MODE_SDCS); do \
			log=$(REPORTS_DIR)/crossings/$$(basename $$sdc .sdc)_$$corner.log; \
			LIB_FILES="$$libs" STAGE_ODB=$(REPORT_RESULTS)/6_final.odb STAGE_SPEF=$(CROSSING_SPEF_DIR)/$$corner.spef \
			MODE_SDC=$$sdc CORNER_NAME=$${corner%%_*} \
			$(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) flow/crossing_report.tcl > $$log 2>&1 || status=1; \
			grep -E '^crossing|FLW-098' $$log || { tail -3 $$log; status=1; }; \
		done; \
	done; \
	exit $$status
endef

# traces of a layout's read-data path, register groups, narrow passages, overflow, clock tree and
# register arrays (at synthesis, global placement and global route):
# each script runs on the stage that it reads, and its lines go to its own log
TRACE_DIR ?= $(REPORTS_DIR)/trace
define report-trace
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)
	status=0; \
	STAGE_ODB=$(REPORT_RESULTS)/3_3_place_gp.odb $(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) \
		scripts/trace_read_data.tcl > $(TRACE_DIR)/read_data.log 2>&1 || status=1; \
	STAGE_ODB=$(REPORT_RESULTS)/3_3_place_gp.odb $(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) \
		scripts/trace_groups.tcl > $(TRACE_DIR)/groups.log 2>&1 || status=1; \
	STAGE_ODB=$(REPORT_RESULTS)/5_1_grt.odb $(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) \
		scripts/trace_crossings.tcl > $(TRACE_DIR)/crossings.log 2>&1 || status=1; \
	STAGE_ODB=$(REPORT_RESULTS)/5_1_grt.odb CONGESTION_REPORT=$(REPORT_REPORTS)/congestion.rpt \
		$(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) scripts/trace_overflow.tcl > $(TRACE_DIR)/overflow.log 2>&1 || status=1; \
	LIB_FILES="$(REPORT_SLOW_LIBS)" STAGE_ODB=$(REPORT_RESULTS)/6_final.odb STAGE_SDC=$(REPORT_RESULTS)/6_final.sdc \
		STAGE_SPEF=$(REPORT_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) scripts/trace_clock_tree.tcl > $(TRACE_DIR)/clock_tree.log 2>&1 || status=1; \
	ARRAY_CELLS_OUT=$(TRACE_DIR)/array_cells.txt STAGE_ODB=$(REPORT_RESULTS)/3_3_place_gp.odb \
		$(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) \
		scripts/trace_arrays.tcl > $(TRACE_DIR)/arrays_place.log 2>&1 || status=1; \
	python3 scripts/array_picture.py --def $(REPORT_RESULTS)/3_3_place_gp.def --lef $(MACRO_LEFS) \
		--cells $(TRACE_DIR)/array_cells.txt --out $(TRACE_DIR)/arrays.png || status=1; \
	STAGE_ODB=$(REPORT_RESULTS)/5_1_grt.odb $(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) \
		scripts/trace_arrays.tcl > $(TRACE_DIR)/arrays_route.log 2>&1 || status=1; \
	STAGE_ODB=$(REPORT_RESULTS)/1_synth.odb $(LAYPNR) -exit -no_init -threads $(REPORT_THREADS) \
		scripts/trace_arrays.tcl > $(TRACE_DIR)/arrays_synth.log 2>&1 || status=1; \
	for name in read_data groups crossings overflow clock_tree arrays_place arrays_route arrays_synth; do \
		grep -E '^(read-data|groups|crossing|overflow|clock-tree|arrays):' $(TRACE_DIR)/$$name.log > $(TRACE_DIR)/$$name.txt \
			|| { echo "trace $$name: no lines"; status=1; }; \
		! grep -E '^(Error|\[ERROR)' $(TRACE_DIR)/$$name.log || status=1; \
	done; \
	wc -l $(TRACE_DIR)/*.txt; exit $$status
endef

# failing endpoints of a routed layout against a grade's constraints, each mode at each corner in a
# session of its own, on sign-off's parasitics, sorted by path class
REPORT_TYP_CORNER_LIBS = $(REPORT_TYP_LIBS)
define report-trace-grade
	rm -rf $(GRADE_TRACE_DIR)
	mkdir -p $(GRADE_TRACE_DIR)
	pids=; for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		case $$corner in slow*) libs="$(REPORT_SLOW_LIBS)";; typ*) libs="$(REPORT_TYP_CORNER_LIBS)";; *) libs="$(REPORT_FAST_LIBS)";; esac; \
		for mode in func mbist shift; do \
			LIB_FILES="$$libs" STAGE_ODB=$(GRADE_TRACE_ODB) STAGE_SPEF=$(GRADE_TRACE_SPEF_DIR)/$$corner.spef \
			MODE_SDC=$(GRADE_TRACE_SDC_DIR)/$$mode.sdc MODE_NAME=$$mode CORNER_NAME=$${corner%%_*} TRACE_SLACK_MAX=$(GRADE_TRACE_SLACK_MAX) \
			TRACE_OUT=$(GRADE_TRACE_DIR)/$${mode}_$${corner%%_*} \
			$(LAYPNR) -exit -no_init -threads 1 scripts/trace_grade.tcl > $(GRADE_TRACE_DIR)/$${mode}_$${corner%%_*}.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { echo "trace-grade: a timing session failed (see $(GRADE_TRACE_DIR)/*.log)"; exit 1; }
	! grep -E '^(Error|\[ERROR)|\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(GRADE_TRACE_DIR)/*.log
	grep -h '^trace-grade:' $(GRADE_TRACE_DIR)/*.log
	python3 scripts/trace_grade.py --worst $(GRADE_TRACE_DIR)/worst_paths.txt \
		$(foreach mode,func mbist shift,$(foreach corner,slow typ fast,$(foreach check,setup hold,\
		$(mode)_$(corner)_$(check)=$(GRADE_TRACE_DIR)/$(mode)_$(corner)_$(check).rpt))) | tee $(GRADE_TRACE_DIR)/classes.txt
endef
