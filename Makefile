TOP := uvira_lsu
THREADS := 8

# parameters of the top for a trial synthesis, as NAME=VALUE words; empty for the design as written
DESIGN_PARAMETERS :=
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

space := $(subst ,, )
comma := ,

# sources, from design.json
DESIGN_JSON ?= design.json
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES := $(call design,d["files"])
RESETS := $(call design,[r["port"] for r in [d["reset"]$(comma) *d.get("more_resets"$(comma) [])]])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_RUNS := $(call design,[p.replace(" "$(comma) "$(comma)") for p in d["bench"]["plusargs"]])
FLOW_SDC := constraints/flow.sdc
# synthesis reads the flow's constraints unless a configuration names its own, and infers clock
# gates only where a configuration names the gate cell
SYNTH_SDC = $(FLOW_SDC)
CLOCK_GATE_CELL :=
MODE_SDC_DIR := constraints
MODE_SDCS := $(MODE_SDC_DIR)/func.sdc $(MODE_SDC_DIR)/mbist.sdc $(MODE_SDC_DIR)/shift.sdc
SDC_PARTS := constraints/clocks.tcl constraints/ports.tcl
LAYOUT_FILES := $(sort $(wildcard flow/*.mk flow/*.tcl flow/*.py))
# the layout's settings and outline, and the floorplan targets that its checks hold it to
LAYOUT_CONFIG := flow/base.mk
OUTLINE_ARGS :=
FLOORPLAN_CHECK_ARGS :=
SIGNOFF_CONFIG := signoff/$(TOP).toml
# the bench's models of the macros, as the sign-off configuration names them
BENCH_MODELS := $(shell python3 -c 'import tomllib; c = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
	print(" ".join(dict.fromkeys(f for m in c.get("macro", []) for f in m.get("model", []))))')

# kit views, the flow's own where the platform has them
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_CORE_MODEL := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MACRO_MODELS := $(MACRO_CORE_MODEL) $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# build folders
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_RECORD := runs/synth_cells.txt
FLOW_DIR := build/flow-main
FLOW_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
PLACED_DIR := $(FLOW_DIR)/placed
PLACED_DB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_DEF := $(PLACED_DIR)/$(TOP).def
PLACED_NETLIST := $(PLACED_DIR)/$(TOP).v
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := build/views
EQUIV_DIR := build/equiv
LINT_DIR := build/lint
BENCH_DIR := build/bench
MODEL_DIR := build/model
CI_DIR := build/ci

include tools/flow.mk

# Release 1.0.2: release 1.0's RTL and bench with the register block's reset mend and its write-window
# mend, and the bench's added checks (bench_checks/), applied here to a copy of rtl/ and tb/, which design.json
# names. Every target that reads design.json takes the copy first.
BASE_SOURCES := build/base/src
BASE_PATCHES := domain_reset/release10_rtl.patch domain_reset/release10_tb.patch write_window/release10_rtl.patch \
	write_window/release10_tb.patch bench_checks/release10_tb.patch
.PHONY: base-sources

base-sources: $(BASE_SOURCES)/applied.done

$(BASE_SOURCES)/inputs.sum: FORCE
	$(call sum-inputs,$(BASE_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*/*),)

$(BASE_SOURCES)/applied.done: $(BASE_SOURCES)/inputs.sum
	rm -rf $(BASE_SOURCES)/rtl $(BASE_SOURCES)/tb
	cp -r rtl tb $(BASE_SOURCES)/
	for patch in $(BASE_PATCHES); do patch -p1 -s -d $(BASE_SOURCES) < $$patch || exit 1; done
	touch $@

EQUIV_REAL = $(realpath build)/equiv

# A stage's inputs are summed into its .sum file, which is rewritten only when the sums change,
# so a stage runs again when the content of an input changes and not when only its date does.
define sum-inputs
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@ && echo "$@: inputs changed"; fi
endef

.PHONY: all synth floorplan global-place place cts route finish gds views model bench lint equiv early \
	check-floorplan check-placed ci-flow signoff signoff-release signoff-eco signoff-quick release ci lock FORCE
all: finish

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sum: base-sources FORCE
	$(call sum-inputs,design.json $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SDC) $(SDC_PARTS) tools/synth.tcl tools/flow.mk,\
		$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS) "$(DONT_USE_CELLS)" "$(DESIGN_PARAMETERS)" "$(CLOCK_GATE_CELL)" $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	$(run-synthesis)
	mkdir -p $(dir $(SYNTH_RECORD))
	{ echo "# written by make synth (tools/synth.tcl) from $(SYNTH_NETLIST); macros are not counted"; \
	  cat $(SYNTH_DIR)/counts.txt; } > $(SYNTH_RECORD)
	cat $(SYNTH_RECORD)

# layout, stage by stage; each stage runs after its own inputs or an earlier stage changed
$(FLOW_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call sum-inputs,$(SYNTH_NETLIST) $(FLOW_SDC) $(SDC_PARTS) $(LAYOUT_FILES) tools/flow.mk,$(THREADS) $(LAYOUT_CONFIG) "$(OUTLINE_ARGS)")

# the outline that the netlist would need is written beside the fixed one in flow/outline.mk, to compare
$(FLOW_DIR)/floorplan.done: $(FLOW_DIR)/floorplan.sum $(SYNTH_NETLIST)
	python3 flow/outline.py --netlist $(SYNTH_NETLIST) --liberty $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS) \
		--lef $(MACRO_LEFS) --out $(FLOW_DIR)/outline $(OUTLINE_ARGS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	touch $@

$(FLOW_DIR)/global-place.done: $(FLOW_DIR)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_DIR)/place.done: $(FLOW_DIR)/global-place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(FLOW_DIR)/cts.done: $(FLOW_DIR)/place.done
	$(ORFS) do-cts
	touch $@

$(FLOW_DIR)/route.done: $(FLOW_DIR)/cts.done
	$(ORFS) do-route
	touch $@

$(FLOW_DIR)/finish.done: $(FLOW_DIR)/route.done
	$(ORFS) do-finish
	touch $@

$(FLOW_DIR)/gds.done: $(FLOW_DIR)/finish.done
	$(ORFS) do-gds
	touch $@

floorplan: $(FLOW_DIR)/floorplan.done
global-place: $(FLOW_DIR)/global-place.done
place: $(FLOW_DIR)/place.done
cts: $(FLOW_DIR)/cts.done
route: $(FLOW_DIR)/route.done
finish: $(FLOW_DIR)/finish.done
gds: $(FLOW_DIR)/gds.done

# the placed design: its checks, its DEF and its netlist
check-placed: $(PLACED_DIR)/checked.done

$(PLACED_DIR)/checked.done: $(FLOW_DIR)/global-place.done
	mkdir -p $(PLACED_DIR)
	$(check-placed)
	touch $@

ci-flow: check-placed

# hand-off views
MODES := func mbist shift
VIEWS_SCRIPTS := scripts/write_mode_sdc.tcl scripts/lef_keepout.py scripts/view_header.py

# The views take the parasitics of sign-off's first pass over the same layout, so that the
# models time the block as sign-off does. Each RC corner goes with the timing corner that sign-off reads it at.
SIGNOFF_PRE_DIR ?= build/signoff-pre
VIEWS_RC_CORNERS := rcmax:slow_1p08V_125C rcnom:typ_1p20V_25C rcmin:fast_1p32V_m40C
SIGNOFF_PRE_SPEFS := $(foreach pair,$(VIEWS_RC_CORNERS),$(SIGNOFF_PRE_DIR)/parasitics/$(lastword $(subst :, ,$(pair))).spef)

include tools/views.mk

views: $(VIEWS_DIR)/views.done

$(SIGNOFF_PRE_SPEFS):
	@echo "views: $@ is missing; the views need sign-off's parasitics of this layout (make signoff runs them first)"
	@exit 1

# taps.csv and ir_summary.txt are added to the folder by the tap map and the IR report, and are kept
# the layout that the views are written from; each configuration's targets name their own
VIEWS_LAYOUT_DONE ?= $(FLOW_DIR)/gds.done

$(VIEWS_DIR)/views.done: $(VIEWS_LAYOUT_DONE) $(SIGNOFF_PRE_SPEFS) $(VIEWS_SCRIPTS) tools/views.mk
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	for pair in $(VIEWS_RC_CORNERS); do \
		spef=$(SIGNOFF_PRE_DIR)/parasitics/$${pair##*:}.spef; \
		grep -qx '\*DESIGN "$(TOP)"' <(head -5 $$spef) || { echo "views: $$spef is not of $(TOP)"; exit 1; }; \
		cp $$spef $(VIEWS_DIR)/$(TOP)_$${pair%%:*}.spef; \
	done
	$(write-abstracts)
	python3 scripts/lef_keepout.py --def $(FLOW_RESULTS)/6_final.def $(VIEWS_DIR)/$(TOP).lef
	python3 scripts/view_header.py --target views $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_slow.lib \
		$(VIEWS_DIR)/$(TOP)_typ.lib $(VIEWS_DIR)/$(TOP)_fast.lib
	$(write-mode-sdcs)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/$(TOP).v
	touch $@

# checks of the views: abstract against the routed DEF, constraints against the originals, and the timing
# models under a wrapper top against sign-off's flat timing of the func mode
VIEWS_CHECK_DIR := build/views-check
SIGNOFF_DIR ?= build/signoff
VIEW_LEF ?= $(VIEWS_DIR)/$(TOP).lef
VIEW_LIB_DIR ?= $(VIEWS_DIR)
# interfaces whose models may differ from the flat timing by more than 20 ps, each with its cause
VIEWS_KNOWN_DIFFERENCES := views/known_differences.txt
SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
.PHONY: check-views check-views-lef check-views-sdc check-views-timing

check-views: check-views-lef check-views-sdc check-views-timing

check-views-lef: $(VIEWS_DIR)/views.done
	python3 scripts/check_lef.py --def $(FLOW_RESULTS)/6_final.def --lef $(VIEW_LEF) --cells $(STD_LEF) $(MACRO_LEFS)

check-views-sdc: $(VIEWS_DIR)/views.done
	mkdir -p $(VIEWS_CHECK_DIR)
	for mode in $(MODES); do for original in 1 0; do \
		sdc=$$([ $$original = 1 ] && echo $(MODE_SDC_DIR)/$$mode.sdc || echo $(VIEWS_DIR)/$(TOP)_$$mode.sdc); \
		LIBS="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/$(TOP).v TOP=$(TOP) SPEF=$(VIEWS_DIR)/$(TOP)_rcmax.spef ORIGINAL=$$original \
		MODE_SDC=$$sdc OUT=$(VIEWS_CHECK_DIR)/sdc_$${mode}_$$original.tsv \
		sta -no_splash -no_init -threads 1 -exit scripts/check_mode_sdc.tcl > $(VIEWS_CHECK_DIR)/sdc_$${mode}_$$original.log 2>&1 & \
	done; wait; done
	python3 scripts/compare_sdc.py $(foreach mode,$(MODES),$(mode):$(VIEWS_CHECK_DIR)/sdc_$(mode)_1:$(VIEWS_CHECK_DIR)/sdc_$(mode)_0)

check-views-timing: $(VIEWS_DIR)/views.done $(VIEWS_KNOWN_DIFFERENCES)
	mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/wrapper_top.py --lef $(VIEWS_DIR)/$(TOP).lef --top $(TOP)_wrapper --out $(VIEWS_CHECK_DIR)/wrapper.v
	pids=; for pair in $(SIGNOFF_CORNERS); do \
		corner=$${pair%%:*}; name=$${pair##*:}; libs="$(SLOW_LIBS)"; \
		[ $$corner = typ ] && libs="$(TYP_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
		LIBS="$$libs" SIGNOFF_ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(SIGNOFF_DIR)/parasitics/$$name.spef \
		MODE_SDC=$(MODE_SDC_DIR)/func.sdc OUT=$(VIEWS_CHECK_DIR)/flat_$$corner.tsv \
		openroad -no_splash -no_init -threads 1 -exit scripts/flat_interfaces.tcl > $(VIEWS_CHECK_DIR)/flat_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { echo "check-views-timing: a flat run failed (see $(VIEWS_CHECK_DIR)/flat_*.log)"; exit 1; }; done
	for corner in slow typ fast; do \
		libs="$(SLOW_LIBS)"; [ $$corner = typ ] && libs="$(TYP_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
		python3 scripts/wrapper_sdc.py --sdc $(VIEWS_DIR)/$(TOP)_func.sdc --latency $(VIEWS_CHECK_DIR)/flat_$$corner.tsv \
			--out $(VIEWS_CHECK_DIR)/wrapper_$$corner.sdc || exit 1; \
		TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef LIBS="$$(echo $$libs | cut -d' ' -f1) $(VIEW_LIB_DIR)/$(TOP)_$$corner.lib" \
		WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v WRAPPER_TOP=$(TOP)_wrapper WRAPPER_SDC=$(VIEWS_CHECK_DIR)/wrapper_$$corner.sdc \
		OUT=$(VIEWS_CHECK_DIR)/model_$$corner.tsv \
		openroad -no_splash -no_init -threads 1 -exit scripts/model_interfaces.tcl > $(VIEWS_CHECK_DIR)/model_$$corner.log 2>&1 \
			|| { tail -5 $(VIEWS_CHECK_DIR)/model_$$corner.log; exit 1; }; \
	done
	python3 scripts/compare_interfaces.py --known $(VIEWS_KNOWN_DIFFERENCES) $(foreach corner,slow typ fast,$(corner):$(VIEWS_CHECK_DIR)/flat_$(corner).tsv:$(VIEWS_CHECK_DIR)/model_$(corner).tsv) \
		| tee $(VIEWS_CHECK_DIR)/interfaces.txt

# equivalence of the last netlist of the CI flow with the RTL
equiv: $(EQUIV_DIR)/equiv.done

$(EQUIV_DIR)/inputs.sum: base-sources $(PLACED_DIR)/checked.done FORCE
	$(call sum-inputs,$(RTL_FILES) $(PLACED_NETLIST) tools/equiv.yaml tools/drop_port.py tools/flow.mk,$(THREADS))

$(EQUIV_DIR)/equiv.done: $(EQUIV_DIR)/inputs.sum $(PLACED_DIR)/checked.done
	$(run-equivalence)
	touch $@

# mutants of the sign-off that survive the testbench, each proved against the RTL
include tools/mutants.mk

MUTANT_DIR = $(realpath build)/mutants
MUTANT_BUDGET_S := 1800
MUTANTS := entry-line-unreset join-on-wait-any
.PHONY: $(MUTANTS:%=mutant-equiv-%) mutant-equiv-entry-line-guarded mutant-equiv-unit-entry-line mutant-equiv-unit-join \
	mutant-equiv-join-moved mutant-equiv-unit-broken mutant-equiv-broken

$(MUTANTS:%=mutant-equiv-%): mutant-equiv-%: base-sources
	mkdir -p build/mutants/$*
	python3 scripts/mutate_rtl.py $* build/mutants/$*/rtl $(RTL_FILES)
	$(call run-mutant-equivalence,$(MUTANT_DIR)/$*,$(TOP))

# the same mutant with read beats held back for ids whose read address was never taken
mutant-equiv-entry-line-guarded: base-sources
	mkdir -p build/mutants/entry-line-guarded
	python3 scripts/mutate_rtl.py entry-line-unreset build/mutants/entry-line-guarded/rtl $(RTL_FILES)
	$(call run-mutant-equivalence,$(MUTANT_DIR)/entry-line-guarded,lsu_read_guard,tb/equiv/lsu_read_guard.sv)

# single modules with all inputs free
mutant-equiv-unit-entry-line: MUTANT_CLOCKS := 'clk'
mutant-equiv-unit-entry-line: MUTANT_RESETS := rst_n: 0
mutant-equiv-unit-entry-line: MUTANT_CONSTANTS := scan_en: 0
mutant-equiv-unit-entry-line: base-sources
	mkdir -p build/mutants/unit-entry-line
	python3 scripts/mutate_rtl.py entry-line-unreset build/mutants/unit-entry-line/rtl $(RTL_FILES)
	$(call run-mutant-unit-equivalence,$(MUTANT_DIR)/unit-entry-line,lsu_miss_table)

mutant-equiv-unit-join: MUTANT_CLOCKS := 'clk'
mutant-equiv-unit-join: MUTANT_RESETS := rst_n: 0
mutant-equiv-unit-join: MUTANT_CONSTANTS :=
mutant-equiv-unit-join: base-sources
	mkdir -p build/mutants/unit-join
	python3 scripts/mutate_rtl.py join-on-wait-any-unit build/mutants/unit-join/rtl $(RTL_FILES)
	$(call run-mutant-unit-equivalence,$(MUTANT_DIR)/unit-join,lsu_thread_switch)

# mutant 18 against the same change moved into the thread switch, which mutant-equiv-unit-join proves
mutant-equiv-join-moved: base-sources
	mkdir -p build/mutants/join-moved
	python3 scripts/mutate_rtl.py join-on-wait-any-unit build/mutants/join-moved/reference $(RTL_FILES)
	python3 scripts/mutate_rtl.py join-on-wait-any build/mutants/join-moved/rtl $(RTL_FILES)
	$(call run-mutant-equivalence,$(MUTANT_DIR)/join-moved,$(TOP),,$(addprefix build/mutants/join-moved/reference/,$(notdir $(RTL_FILES))))

# passes only when the unit check fails on the thread switch with fresh_join stuck at 1
mutant-equiv-unit-broken: MUTANT_CLOCKS := 'clk'
mutant-equiv-unit-broken: MUTANT_RESETS := rst_n: 0
mutant-equiv-unit-broken: MUTANT_CONSTANTS :=
mutant-equiv-unit-broken: base-sources
	mkdir -p build/mutants/unit-broken
	python3 scripts/mutate_rtl.py fresh-join-stuck build/mutants/unit-broken/rtl $(RTL_FILES)
	$(call run-mutant-unit-equivalence,$(MUTANT_DIR)/unit-broken,lsu_thread_switch); status=$$?; \
		echo "unit check on the thread switch with fresh_join stuck at 1: exit $$status"; [ $$status -eq 1 ]

# passes only when the check finds the difference of a copy whose switches name the wrong thread
mutant-equiv-broken: base-sources
	mkdir -p build/mutants/switch-tid-inverted
	python3 scripts/mutate_rtl.py switch-tid-inverted build/mutants/switch-tid-inverted/rtl $(RTL_FILES)
	$(call run-mutant-equivalence,$(MUTANT_DIR)/switch-tid-inverted,$(TOP)); status=$$?; \
		echo "check on the copy with switch_tid inverted: exit $$status"; [ $$status -eq 1 ]

# sign-off on the placed DEF: constraints and taps in every mode
EARLY_DIR := build/signoff-early

early: base-sources $(PLACED_DIR)/checked.done
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(EARLY_DIR)

# floorplan and scan targets on the placed design and the flow's settings
check-floorplan: base-sources $(PLACED_DIR)/checked.done
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) --config flow/config.mk \
		$(FLOORPLAN_CHECK_ARGS)

# RTL checks
lint: base-sources
	mkdir -p $(LINT_DIR)
	$(run-lint)

bench: base-sources
	mkdir -p $(BENCH_DIR)
	$(run-bench)

# protocol models, outside CI
model:
	MODEL_BUILD=$(CURDIR)/$(MODEL_DIR) sh model/run.sh

# layout reports of the design review on $(REPORT_FLOW); every one runs, and the last line counts them
include tools/reports.mk

REPORT_THREADS := $(THREADS)
REPORT_TARGETS := report-gap-column report-strip-density report-port-ir report-ir-result report-clocks report-crossings \
	report-picture
IR_VOLTAGES ?= build/signoff/ir
CROSSING_SPEF_DIR ?= build/signoff/parasitics
STRIP_DEF ?= $(REPORT_RESULTS)/3_3_place_gp.def
# bins of about five rows, the scale at which the placer spreads cells
STRIP_BIN_UM ?= 20
STRIP_LIMIT_PCT ?= 60
# the strips held to the limit, all when empty
STRIP_NAMES ?=
# strips held to their own limits, as NAME=PCT
STRIP_LIMITS ?=
PORT_IR_LIMIT_MV ?= 19.2
# per rail at 1.25 times the workload's power, from the tap pins
IR_LIMIT_MV ?= 24
IR_POWER_FACTOR ?= 1.25
.PHONY: reports report-ir-estimate report-gap-column-fresh $(REPORT_TARGETS)

reports:
	@passed=0; failed=0; \
	for target in $(REPORT_TARGETS); do \
		echo "== $$target"; \
		if $(MAKE) --no-print-directory $$target; then \
			passed=$$((passed + 1)); echo "== $$target passed"; \
		else \
			failed=$$((failed + 1)); echo "== $$target FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

report-gap-column:
	$(report-gap-column)

report-gap-column-fresh:
	$(report-gap-column-fresh)

report-clocks:
	$(report-clocks)

# clock buffer chains over wires of 100 to 600 um, the basis of the derivative's buffer distance; the
# wire is the platform's clock wire estimate (set_wire_rc -clock in its setRC.tcl)
CLOCK_WIRE_R_OHM_UM := 2.486
CLOCK_WIRE_C_FF_UM := 0.1448
.PHONY: clock-buffer-distance
clock-buffer-distance:
	python3 scripts/clock_buffer_distance.py --lib typ=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		--lib slow=$(STD_SLOW_LIB) --cell sg13g2_buf_4 --cell sg13g2_buf_8 --cell sg13g2_buf_16 \
		$(foreach length,100 200 300 400 500 600,--length $(length)) \
		--r-ohm-um $(CLOCK_WIRE_R_OHM_UM) --c-ff-um $(CLOCK_WIRE_C_FF_UM) --out runs/clock_buffer_distance.txt

# traces of the layout, outside the reports' count: make trace, or make compact-trace
.PHONY: trace
trace:
	$(report-trace)

report-crossings:
	$(report-crossings)

report-ir-estimate:
	$(report-ir-estimate)

report-strip-density:
	mkdir -p $(REPORTS_DIR)/strip-density
	python3 scripts/strip_density.py --def $(STRIP_DEF) \
		--lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) --bin $(STRIP_BIN_UM) --halo 10 --limit $(STRIP_LIMIT_PCT) \
		$(if $(STRIP_NAMES),--strips $(STRIP_NAMES)) $(if $(STRIP_LIMITS),--strip-limit $(STRIP_LIMITS)) \
		--png $(REPORTS_DIR)/strip-density/tag_strips.png | tee $(REPORTS_DIR)/strip-density/report.txt

report-port-ir:
	mkdir -p $(REPORTS_DIR)/port-ir
	python3 scripts/port_register_ir.py --def $(REPORT_RESULTS)/6_final.def --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) \
		--vdd $(IR_VOLTAGES)/VDD.voltage.csv --vss $(IR_VOLTAGES)/VSS.voltage.csv --limit-mv $(PORT_IR_LIMIT_MV) \
		| tee $(REPORTS_DIR)/port-ir/report.txt

report-ir-result:
	mkdir -p $(REPORTS_DIR)/ir-result
	python3 scripts/ir_result.py --def $(REPORT_RESULTS)/6_final.def --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) \
		--ir $(IR_VOLTAGES) --report $(IR_VOLTAGES)/../report.json --factor $(IR_POWER_FACTOR) --limit-mv $(IR_LIMIT_MV) \
		--out $(REPORTS_DIR)/ir-result --views $(VIEWS_DIR) | tee $(REPORTS_DIR)/ir-result/report.txt

report-picture:
	mkdir -p $(REPORTS_DIR)/picture
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(STD_LEF) ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	STAGE_DEF=$(REPORT_RESULTS)/6_final.def PICTURE_WIDTH=800 PICTURE=$(REPORTS_DIR)/picture/layout.png \
	openroad -no_init -exit -threads $(REPORT_THREADS) flow/picture.tcl > $(REPORTS_DIR)/picture/report.log 2>&1 \
		|| { tail -5 $(REPORTS_DIR)/picture/report.log; exit 1; }
	test -s $(REPORTS_DIR)/picture/layout.png
	echo "picture: $(REPORTS_DIR)/picture/layout.png"

# the clock tree's wires and cells over the macros, outside the reports' count
.PHONY: clock-picture
clock-picture:
	mkdir -p $(REPORTS_DIR)/clock-picture
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(STD_LEF) ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	STAGE_DEF=$(REPORT_RESULTS)/6_final.def PICTURE_WIDTH=800 PICTURE=$(REPORTS_DIR)/clock-picture/clock.png \
	openroad -no_init -exit -threads $(REPORT_THREADS) scripts/clock_picture.tcl > $(REPORTS_DIR)/clock-picture/report.log 2>&1 \
		|| { tail -5 $(REPORTS_DIR)/clock-picture/report.log; exit 1; }
	test -s $(REPORTS_DIR)/clock-picture/clock.png
	grep '^clock picture:' $(REPORTS_DIR)/clock-picture/report.log

# scan and reset checks in the simulator; a missing netlist fails, and no check starts a layout
SCAN_DIR := build/scan
RESET_X_DIR := build/reset-x
SCAN_CLOCKS := clk_core=0-6 clk_cfg=7
ROUTED_NETLIST := $(FLOW_RESULTS)/6_final.v
NETLIST := $(PLACED_NETLIST)

include tools/sim.mk

.PHONY: scan-sim scan-sim-broken reset-x reset-x-rtl reset-x-synth reset-x-placed reset-x-routed reset-x-broken

scan-sim:
	$(call run-scan-sim,$(NETLIST),$(SCAN_DIR)/shift)

# passes only when the check fails on a copy of the netlist with chain 3 broken
scan-sim-broken:
	$(call run-scan-sim-broken,$(NETLIST),$(SCAN_DIR)/broken,3)

reset-x: reset-x-rtl reset-x-synth reset-x-placed

# Reach of rst_cfg_n, asserted at any moment, through asynchronous clears into the data pins of the
# placed netlist's registers: none may be a clk_core register or one that the core samples.
RESET_WINDOW_SAMPLED := ^u_csr\.command\[ ^u_csr\.ways_written ^u_csr\.way_disable_config
RESET_WINDOW_VIEW := ^u_csr\.write_live_sync
RESET_WINDOW_DIR := build/reset-window
.PHONY: reset-window eco-reset-window fast-reset-window 32k-reset-window lp-reset-window

reset-window: base-sources $(PLACED_DIR)/checked.done
	$(call run-reset-window,$(PLACED_NETLIST),$(RESET_WINDOW_DIR))

reset-x-rtl: base-sources
	$(call run-reset-x-rtl,$(RESET_X_DIR)/rtl)

reset-x-synth:
	$(call run-reset-x-netlist,$(SYNTH_NETLIST),$(RESET_X_DIR)/synth)

reset-x-placed:
	$(call run-reset-x-netlist,$(PLACED_NETLIST),$(RESET_X_DIR)/placed)

reset-x-routed:
	$(call run-reset-x-netlist,$(ROUTED_NETLIST),$(RESET_X_DIR)/routed)

# passes only when the check fails on a copy of the RTL without the reset of ex_rsp_valid
reset-x-broken: base-sources
	$(call run-reset-x-broken,$(RESET_X_DIR)/broken,rtl/lsu_pipe.sv,ex_rsp_valid)

# sign-off
lock:
	signoff lock

signoff-quick: base-sources
	signoff validate $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design --out build/signoff-quick

# the routed design with its blockages, for the floorplan check
.PHONY: final-def
final-def: $(VIEWS_LAYOUT_DONE)
	$(write-final-def)

# A first pass of sign-off gives the parasitics that the views are built from and the drop files
# of the tap map, so that the whole run can hold the committed views to this layout.
SIGNOFF_PRE_CHECKS := parasitics,power,ir

# all six designs: releases 1.0.2 and 1.1.2, the low-power part, the compact derivative, the 150 MHz
# grade and the 32 KB derivative. Two chains of one sign-off at a time run side by side: releases 1.0.2
# and 1.1.2 and the low-power part, whose power trace is set beside release 1.1.2's; and the 32 KB
# derivative, the compact derivative and the grade. The 32 KB derivative, the largest, goes first, so
# that it runs beside release 1.0.2 rather than beside the low-power part. Each of the last four has its
# output in its own log.
signoff:
	status=0; \
	$(MAKE) --no-print-directory base-sources || exit 1; \
	$(MAKE) --no-print-directory eco-synth || exit 1; \
	mkdir -p $(COMPACT_DIR) $(FAST_DIR) $(K32_DIR) $(LP_DIR); \
	{ $(MAKE) --no-print-directory signoff-32k > $(K32_DIR)/signoff.log 2>&1; k32=$$?; \
	  $(MAKE) --no-print-directory signoff-compact > $(COMPACT_DIR)/signoff.log 2>&1; compact=$$?; \
	  $(MAKE) --no-print-directory signoff-fast > $(FAST_DIR)/signoff.log 2>&1; fast=$$?; \
	  exit $$((compact | fast | k32)); } & beside=$$!; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-lp > $(LP_DIR)/signoff.log 2>&1 || status=1; \
	wait $$beside || status=1; \
	echo "== signoff-compact ($(COMPACT_DIR)/signoff.log)"; grep -E '^(SIGNOFF|FAIL|PASS|[0-9]+ passed)' $(COMPACT_DIR)/signoff.log; \
	echo "== signoff-fast ($(FAST_DIR)/signoff.log)"; grep -E '^(SIGNOFF|FAIL|PASS|[0-9]+ passed)' $(FAST_DIR)/signoff.log; \
	echo "== signoff-32k ($(K32_DIR)/signoff.log)"; grep -E '^(SIGNOFF|FAIL|PASS|[0-9]+ passed)' $(K32_DIR)/signoff.log; \
	echo "== signoff-lp ($(LP_DIR)/signoff.log)"; grep -E '^(SIGNOFF|FAIL|PASS|[0-9]+ passed)' $(LP_DIR)/signoff.log; \
	exit $$status

signoff-release: base-sources $(FLOW_DIR)/gds.done
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_PRE_CHECKS) --out $(SIGNOFF_PRE_DIR) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory report-ir-result IR_VOLTAGES=$(SIGNOFF_PRE_DIR)/ir || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff || status=1; \
	$(MAKE) --no-print-directory final-def || status=1; \
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/$(TOP).def --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) \
		--config flow/config.mk || status=1; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ROUTED_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-x-routed || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# the release bars on the layouts and views that make signoff left, a target for each configuration;
# every one runs, and the last line counts them
RELEASE_TARGETS := release-base release-eco release-compact release-fast release-32k release-lp
.PHONY: $(RELEASE_TARGETS)

release:
	@passed=0; failed=0; \
	for target in $(RELEASE_TARGETS); do \
		echo "== $$target"; \
		if $(MAKE) --no-print-directory $$target; then \
			passed=$$((passed + 1)); echo "== $$target passed"; \
		else \
			failed=$$((failed + 1)); echo "== $$target FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

release-base: base-sources
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out build/signoff-release

release-eco: eco-sources
	signoff run $(ECO_CONFIG) -j $(THREADS) --release --out $(ECO_DIR)/signoff-release

release-compact:
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --release --out $(COMPACT_DIR)/signoff-release

release-fast:
	signoff run $(FAST_CONFIG) -j $(THREADS) --release --out $(FAST_DIR)/signoff-release

# continuous integration: every step runs, and the last line counts them
CI_STEPS := signoff-ci lint ci-flow equiv early check-floorplan scan-sim reset-x reset-window eco-signoff-ci eco-ci-flow \
	eco-equiv eco-reset-window eco-early eco-check-floorplan \
	compact-ci-flow compact-early compact-check-floorplan fast-ci-flow fast-reset-window fast-early fast-check-floorplan \
	32k-signoff-ci 32k-synth 32k-ci-flow 32k-reset-window 32k-early 32k-check-floorplan \
	lp-signoff-ci lp-synth lp-ci-flow lp-equiv lp-equiv-narrowed lp-reset-window lp-early lp-check-floorplan

.PHONY: $(CI_STEPS:%=ci-step-%) signoff-ci eco-signoff-ci eco-equiv eco-equiv-run
CI_CHECKS := lock,design,bench,coverage,mutants

signoff-ci: base-sources
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out build/signoff-ci

# release 1.1.1's configuration on the patched copy of the sources
ECO_CI_CHECKS := lock,design,bench

eco-signoff-ci: eco-sources
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(ECO_CI_CHECKS) --out $(ECO_DIR)/signoff-ci

# equivalence of release 1.1.1's placed, stitched netlist with its RTL
eco-equiv: eco-ci-flow
	$(MAKE) --no-print-directory eco-equiv-run DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth \
		PLACED_NETLIST=$(ECO_FLOW)/placed/$(TOP).v EQUIV_REAL=$(realpath build)/eco/equiv

eco-equiv-run:
	$(run-equivalence)

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step 2>&1 | tee $(CI_DIR)/$$step.log; then \
			passed=$$((passed + 1)); echo "== $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "== $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.1.1: release 1.1, which adds the WAY_DISABLE register to release 1.0, with the register
# block's reset mend. Its RTL and bench changes are patches, applied here to a copy of rtl/ and tb/,
# which eco/design.json names. It is laid out afresh from its own synthesis in release 1.0's
# outline, pins and taps, with the settings of flow/way_disable.mk.
ECO_NAME := way_disable
ECO_DIR := build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := eco/way_disable_rtl.patch eco/way_disable_tb.patch domain_reset/release11_rtl.patch domain_reset/release11_tb.patch \
	write_window/release11_rtl.patch write_window/release11_tb.patch bench_checks/release11_tb.patch
ECO_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml
ECO_DESIGN := eco/design.json
ECO_FLOW := build/flow-$(ECO_NAME)
ECO_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/$(TOP)/base
ECO_FLOW_VARS = DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RECORD=$(ECO_DIR)/synth/cells.txt \
	FLOW_DIR=$(ECO_FLOW) LAYOUT_CONFIG=flow/way_disable.mk SIGNOFF_CONFIG=$(ECO_CONFIG) EARLY_DIR=$(ECO_DIR)/signoff-early
ECO_SIGNOFF := $(ECO_DIR)/signoff
ECO_VARS = $(ECO_FLOW_VARS) VIEWS_DIR=$(ECO_DIR)/views VIEWS_LOGS=$(ECO_DIR)/views-logs \
	SIGNOFF_PRE_DIR=$(ECO_DIR)/signoff-pre SIGNOFF_DIR=$(ECO_SIGNOFF) VIEWS_CHECK_DIR=$(ECO_DIR)/views-check \
	VIEWS_KNOWN_DIFFERENCES=views/$(ECO_NAME)/known_differences.txt REPORTS_DIR=$(ECO_DIR)/reports \
	IR_VOLTAGES=$(ECO_SIGNOFF)/ir CROSSING_SPEF_DIR=$(ECO_SIGNOFF)/parasitics \
	SCAN_DIR=$(ECO_DIR)/scan RESET_X_DIR=$(ECO_DIR)/reset-x
ECO_STAGES := floorplan global-place place cts route finish gds
.PHONY: eco-sources eco-bench eco-synth $(ECO_STAGES:%=eco-%) eco-ci-flow eco-early eco-check-floorplan eco-views \
	eco-reports eco-trace eco-check-views eco-check-pins

eco-sources: $(ECO_SOURCES)/applied.done

$(ECO_SOURCES)/inputs.sum: FORCE
	$(call sum-inputs,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*/*),)

$(ECO_SOURCES)/applied.done: $(ECO_SOURCES)/inputs.sum
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

eco-bench: eco-sources
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_DESIGN) SIGNOFF_CONFIG=$(ECO_CONFIG) BENCH_DIR=$(ECO_DIR)/bench

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RECORD=$(ECO_DIR)/synth/cells.txt

$(ECO_STAGES:%=eco-%): eco-%: eco-sources
	$(MAKE) --no-print-directory $* $(ECO_FLOW_VARS)

eco-ci-flow: eco-sources
	$(MAKE) --no-print-directory ci-flow $(ECO_FLOW_VARS)

eco-reset-window: eco-sources
	$(MAKE) --no-print-directory reset-window $(ECO_FLOW_VARS) RESET_WINDOW_DIR=$(ECO_DIR)/reset-window

eco-early: eco-sources
	$(MAKE) --no-print-directory early $(ECO_FLOW_VARS)

eco-check-floorplan: eco-sources
	$(MAKE) --no-print-directory check-floorplan $(ECO_FLOW_VARS)

eco-views: eco-gds
	$(MAKE) --no-print-directory views $(ECO_VARS)

eco-reports: eco-gds
	$(MAKE) --no-print-directory reports $(ECO_VARS)

eco-trace: eco-gds
	$(MAKE) --no-print-directory trace $(ECO_VARS)

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views $(ECO_VARS)

# release 1.1.1's abstract against release 1.0.1's: outline, every signal pin's layer and shape, and
# the supply pins under the taps
eco-check-pins: eco-views
	python3 scripts/compare_lef_pins.py --reference views/$(TOP).lef --grade $(ECO_DIR)/views/$(TOP).lef \
		--taps views/taps.csv

# The sign-off and own checks, as for release 1.0.1, with release 1.1.1's configuration, layout, views
# and folders, and its pins against release 1.0.1's.
signoff-eco: eco-sources
	status=0; \
	$(MAKE) --no-print-directory eco-synth || status=1; \
	$(MAKE) --no-print-directory eco-gds || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(SIGNOFF_PRE_CHECKS) --out $(ECO_DIR)/signoff-pre || status=1; \
	$(MAKE) --no-print-directory views $(ECO_VARS) || status=1; \
	$(MAKE) --no-print-directory report-ir-result $(ECO_VARS) IR_VOLTAGES=$(ECO_DIR)/signoff-pre/ir || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --record --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory final-def $(ECO_VARS) || status=1; \
	python3 scripts/check_floorplan.py --def $(ECO_FLOW)/final/$(TOP).def --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) \
		--config flow/config.mk || status=1; \
	$(MAKE) --no-print-directory eco-check-pins || status=1; \
	$(MAKE) --no-print-directory scan-sim $(ECO_VARS) NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-x-routed $(ECO_VARS) || status=1; \
	$(MAKE) --no-print-directory reports $(ECO_VARS) || status=1; \
	$(MAKE) --no-print-directory check-views $(ECO_VARS) || status=1; \
	exit $$status

# Release 1.2: the compact derivative. Release 1.1.1's sources, their patched copy and its
# synthesis, laid out afresh by the same flow in the outline of flow/outline_compact.mk, with
# the settings of flow/compact.mk.
COMPACT_NAME := compact
COMPACT_DIR := build/$(COMPACT_NAME)
COMPACT_FLOW := build/flow-$(COMPACT_NAME)
COMPACT_CONFIG := signoff/$(TOP)_$(COMPACT_NAME).toml
COMPACT_RESULTS := $(COMPACT_FLOW)/results/ihp-sg13g2/$(TOP)/base
COMPACT_OUTLINE_ARGS := --utilization 0.60 --die-area-max 2890000 --fuse-um 346.61 288.79 --west-min 0.15
# release 1.4's LRU array stands in the gap column at the band's height and in the east tag strip
COMPACT_CHECK_ARGS := --utilization-limit 0.607 --fuse-um 346.61 288.79 --die-area-max 2890000 --gap-column-pins clk_core clk_cfg \
	--gap-column-beside-rows
COMPACT_FLOW_VARS = DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RECORD=$(ECO_DIR)/synth/cells.txt \
	FLOW_DIR=$(COMPACT_FLOW) LAYOUT_CONFIG=flow/compact.mk OUTLINE_ARGS='$(COMPACT_OUTLINE_ARGS)' \
	FLOORPLAN_CHECK_ARGS='$(COMPACT_CHECK_ARGS)' SIGNOFF_CONFIG=$(COMPACT_CONFIG) EARLY_DIR=$(COMPACT_DIR)/signoff-early
# the east tag pair's strip lies wholly inside release 1.4's LRU region, which global placement
# fills to LRU_DENSITY (0.72 in flow/compact.mk), so that strip is held to the region's 72%; no
# density is set for the strip alone
COMPACT_STRIP_LIMITS := w2/w3=72
COMPACT_VARS = $(COMPACT_FLOW_VARS) VIEWS_DIR=$(COMPACT_DIR)/views VIEWS_LOGS=$(COMPACT_DIR)/views-logs \
	SIGNOFF_PRE_DIR=$(COMPACT_DIR)/signoff-pre SIGNOFF_DIR=$(COMPACT_DIR)/signoff VIEWS_CHECK_DIR=$(COMPACT_DIR)/views-check \
	VIEWS_KNOWN_DIFFERENCES=views/$(COMPACT_NAME)/known_differences.txt REPORTS_DIR=$(COMPACT_DIR)/reports \
	IR_VOLTAGES=$(COMPACT_DIR)/signoff/ir CROSSING_SPEF_DIR=$(COMPACT_DIR)/signoff/parasitics STRIP_NAMES=w0/w1 \
	STRIP_LIMITS=$(COMPACT_STRIP_LIMITS) SCAN_DIR=$(COMPACT_DIR)/scan RESET_X_DIR=$(COMPACT_DIR)/reset-x
COMPACT_STAGES := floorplan global-place place cts route finish gds
.PHONY: $(COMPACT_STAGES:%=compact-%) compact-ci-flow compact-early compact-check-floorplan compact-views \
	compact-reports compact-trace compact-clock-picture compact-check-views signoff-compact

$(COMPACT_STAGES:%=compact-%): compact-%: eco-sources
	$(MAKE) --no-print-directory $* $(COMPACT_FLOW_VARS)

compact-ci-flow: eco-sources
	$(MAKE) --no-print-directory ci-flow $(COMPACT_FLOW_VARS)

compact-early: eco-sources
	$(MAKE) --no-print-directory early $(COMPACT_FLOW_VARS)

compact-check-floorplan: eco-sources
	$(MAKE) --no-print-directory check-floorplan $(COMPACT_FLOW_VARS)

compact-views: compact-gds
	$(MAKE) --no-print-directory views $(COMPACT_VARS)

compact-reports: compact-gds
	$(MAKE) --no-print-directory reports $(COMPACT_VARS)

compact-trace: compact-gds
	$(MAKE) --no-print-directory trace $(COMPACT_VARS)

compact-clock-picture: compact-gds
	$(MAKE) --no-print-directory clock-picture $(COMPACT_VARS)

compact-check-views: compact-views
	$(MAKE) --no-print-directory check-views $(COMPACT_VARS)

signoff-compact: eco-sources
	status=0; \
	$(MAKE) --no-print-directory compact-gds || status=1; \
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --only $(SIGNOFF_PRE_CHECKS) --out $(COMPACT_DIR)/signoff-pre || status=1; \
	$(MAKE) --no-print-directory views $(COMPACT_VARS) || status=1; \
	$(MAKE) --no-print-directory report-ir-result $(COMPACT_VARS) IR_VOLTAGES=$(COMPACT_DIR)/signoff-pre/ir || status=1; \
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --record --out $(COMPACT_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory final-def $(COMPACT_VARS) || status=1; \
	python3 scripts/check_floorplan.py --def $(COMPACT_FLOW)/final/$(TOP).def --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) \
		--config flow/config.mk $(COMPACT_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-sim $(COMPACT_VARS) NETLIST=$(COMPACT_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-x-routed $(COMPACT_VARS) || status=1; \
	$(MAKE) --no-print-directory reports $(COMPACT_VARS) || status=1; \
	$(MAKE) --no-print-directory check-views $(COMPACT_VARS) || status=1; \
	exit $$status

# Release 1.5: the 150 MHz grade of release 1.1. Release 1.1's patched sources, with any patch of
# fast/ applied to a copy, synthesized against the grade's constraints and laid out afresh in
# release 1.1's outline, pins and taps, with the settings of flow/fast.mk.
FAST_NAME := fast
FAST_DIR := build/$(FAST_NAME)
FAST_SOURCES := $(FAST_DIR)/src
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_DESIGN := fast/design.json
FAST_CONFIG := signoff/$(TOP)_$(FAST_NAME).toml
FAST_FLOW := build/flow-$(FAST_NAME)
FAST_RESULTS := $(FAST_FLOW)/results/ihp-sg13g2/$(TOP)/base
FAST_SDC_DIR := constraints/fast
FAST_CHECK_ARGS :=
FAST_FLOW_VARS = DESIGN_JSON=$(FAST_DESIGN) SYNTH_DIR=$(FAST_DIR)/synth SYNTH_RECORD=$(FAST_DIR)/synth/cells.txt \
	FLOW_SDC=$(FAST_SDC_DIR)/flow.sdc MODE_SDC_DIR=$(FAST_SDC_DIR) SDC_PARTS='$(SDC_PARTS) constraints/shift.sdc' \
	FLOW_DIR=$(FAST_FLOW) LAYOUT_CONFIG=flow/fast.mk FLOORPLAN_CHECK_ARGS='$(FAST_CHECK_ARGS)' \
	SIGNOFF_CONFIG=$(FAST_CONFIG) EARLY_DIR=$(FAST_DIR)/signoff-early
FAST_VARS = $(FAST_FLOW_VARS) VIEWS_DIR=$(FAST_DIR)/views VIEWS_LOGS=$(FAST_DIR)/views-logs \
	SIGNOFF_PRE_DIR=$(FAST_DIR)/signoff-pre SIGNOFF_DIR=$(FAST_DIR)/signoff VIEWS_CHECK_DIR=$(FAST_DIR)/views-check \
	VIEWS_KNOWN_DIFFERENCES=views/$(FAST_NAME)/known_differences.txt REPORTS_DIR=$(FAST_DIR)/reports \
	IR_VOLTAGES=$(FAST_DIR)/signoff/ir CROSSING_SPEF_DIR=$(FAST_DIR)/signoff/parasitics \
	SCAN_DIR=$(FAST_DIR)/scan RESET_X_DIR=$(FAST_DIR)/reset-x
FAST_STAGES := floorplan global-place place cts route finish gds
.PHONY: fast-sources fast-synth fast-bench $(FAST_STAGES:%=fast-%) fast-ci-flow fast-early fast-check-floorplan \
	fast-views fast-reports fast-trace fast-check-views fast-check-pins signoff-fast

fast-sources: $(FAST_SOURCES)/applied.done

$(FAST_SOURCES)/inputs.sum: $(ECO_SOURCES)/applied.done FORCE
	$(call sum-inputs,$(FAST_PATCHES) $(wildcard $(ECO_SOURCES)/rtl/*.sv) $(wildcard $(ECO_SOURCES)/tb/*.sv) \
		$(wildcard $(ECO_SOURCES)/tb/*/*),)

$(FAST_SOURCES)/applied.done: $(FAST_SOURCES)/inputs.sum
	rm -rf $(FAST_SOURCES)/rtl $(FAST_SOURCES)/tb
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(FAST_SOURCES)/
	for patch in $(FAST_PATCHES); do patch -p1 -s -d $(FAST_SOURCES) < $$patch || exit 1; done
	touch $@

fast-bench: fast-sources
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(FAST_DESIGN) SIGNOFF_CONFIG=$(FAST_CONFIG) BENCH_DIR=$(FAST_DIR)/bench

fast-synth: fast-sources
	$(MAKE) --no-print-directory synth $(FAST_FLOW_VARS)

$(FAST_STAGES:%=fast-%): fast-%: fast-sources
	$(MAKE) --no-print-directory $* $(FAST_FLOW_VARS)

fast-ci-flow: fast-sources
	$(MAKE) --no-print-directory ci-flow $(FAST_FLOW_VARS)

fast-reset-window: fast-sources
	$(MAKE) --no-print-directory reset-window $(FAST_FLOW_VARS) RESET_WINDOW_DIR=$(FAST_DIR)/reset-window

fast-early: fast-sources
	$(MAKE) --no-print-directory early $(FAST_FLOW_VARS)

fast-check-floorplan: fast-sources
	$(MAKE) --no-print-directory check-floorplan $(FAST_FLOW_VARS)

fast-views: fast-gds
	$(MAKE) --no-print-directory views $(FAST_VARS)

fast-reports: fast-gds
	$(MAKE) --no-print-directory reports $(FAST_VARS)

fast-check-views: fast-views
	$(MAKE) --no-print-directory check-views $(FAST_VARS)

fast-trace: fast-gds
	$(MAKE) --no-print-directory trace $(FAST_VARS)

# the grade's abstract against release 1.1's: outline, every signal pin's layer and shape, and the
# supply pins under the taps
fast-check-pins: fast-views
	python3 scripts/compare_lef_pins.py --reference views/way_disable/$(TOP).lef --grade $(FAST_DIR)/views/$(TOP).lef \
		--taps views/way_disable/taps.csv

# the grade's sign-off and own checks, as for the derivative, and its pins against release 1.1's
signoff-fast: fast-sources
	status=0; \
	$(MAKE) --no-print-directory fast-synth || status=1; \
	$(MAKE) --no-print-directory fast-gds || status=1; \
	signoff run $(FAST_CONFIG) -j $(THREADS) --only $(SIGNOFF_PRE_CHECKS) --out $(FAST_DIR)/signoff-pre || status=1; \
	$(MAKE) --no-print-directory views $(FAST_VARS) || status=1; \
	$(MAKE) --no-print-directory report-ir-result $(FAST_VARS) IR_VOLTAGES=$(FAST_DIR)/signoff-pre/ir || status=1; \
	signoff run $(FAST_CONFIG) -j $(THREADS) --record --out $(FAST_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory final-def $(FAST_VARS) || status=1; \
	python3 scripts/check_floorplan.py --def $(FAST_FLOW)/final/$(TOP).def --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) \
		--config flow/config.mk $(FAST_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast-check-pins || status=1; \
	$(MAKE) --no-print-directory scan-sim $(FAST_VARS) NETLIST=$(FAST_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-x-routed $(FAST_VARS) || status=1; \
	$(MAKE) --no-print-directory reports $(FAST_VARS) || status=1; \
	$(MAKE) --no-print-directory check-views $(FAST_VARS) || status=1; \
	exit $$status

# The kit's main and extra design rules on a release's GDS, outside make signoff, since the extra rules
# run for hours on these dies: sign-off's drc check on a copy of the release's configuration with the
# extra rules on and a patience of 12, written into the build folder. make -j 6 drc-extra runs all six.
DRC_EXTRA_DIR := build/drc-extra
DRC_EXTRA_RELEASES := 1.0.2:gds:$(TOP) 1.1.2:eco-gds:$(TOP)_way_disable 1.4.2:compact-gds:$(TOP)_compact \
	1.5.2:fast-gds:$(TOP)_fast 1.6.4:32k-gds:$(TOP)_32k 1.7.2:lp-gds:$(TOP)_lp
drc-extra-config = $(word 3,$(subst :, ,$(filter $(1):%,$(DRC_EXTRA_RELEASES))))
drc-extra-layout = $(word 2,$(subst :, ,$(filter $(1):%,$(DRC_EXTRA_RELEASES))))
DRC_EXTRA_TARGETS := $(foreach r,$(DRC_EXTRA_RELEASES),drc-extra-$(firstword $(subst :, ,$(r))))
.PHONY: drc-extra $(DRC_EXTRA_TARGETS)
drc-extra: $(DRC_EXTRA_TARGETS)
$(foreach t,$(DRC_EXTRA_TARGETS),$(eval $(t): $(call drc-extra-layout,$(t:drc-extra-%=%))))
$(DRC_EXTRA_TARGETS): drc-extra-%:
	mkdir -p $(DRC_EXTRA_DIR)
	sed -e 's/^patience = 2$$/patience = 12/' -e 's/^extra_rules = false$$/extra_rules = true/' \
		signoff/$(call drc-extra-config,$*).toml > $(DRC_EXTRA_DIR)/$(call drc-extra-config,$*).toml
	grep -qx 'patience = 12' $(DRC_EXTRA_DIR)/$(call drc-extra-config,$*).toml
	grep -qx 'extra_rules = true' $(DRC_EXTRA_DIR)/$(call drc-extra-config,$*).toml
	signoff run $(DRC_EXTRA_DIR)/$(call drc-extra-config,$*).toml -j 4 --only drc --out $(DRC_EXTRA_DIR)/$*

# release 1.1's routed layout against the grade's constraints, before any change for the grade
GRADE_TRACE_ODB ?= $(ECO_RESULTS)/6_final.odb
GRADE_TRACE_SPEF_DIR ?= $(ECO_SIGNOFF)/parasitics
GRADE_TRACE_SDC_DIR ?= $(FAST_SDC_DIR)
GRADE_TRACE_DIR ?= $(FAST_DIR)/trace-release11
# endpoints under this slack are sorted too, so that a class that passes shows its margin
GRADE_TRACE_SLACK_MAX ?= 0.5
.PHONY: trace-fast trace-grades
trace-fast:
	$(report-trace-grade)

# path classes of release 1.1 and of the grade, each at both grades' constraints, for the release record
trace-grades:
	status=0; \
	$(MAKE) --no-print-directory trace-fast GRADE_TRACE_SDC_DIR=constraints GRADE_TRACE_DIR=$(FAST_DIR)/trace-release11-133 || status=1; \
	$(MAKE) --no-print-directory trace-fast GRADE_TRACE_DIR=$(FAST_DIR)/trace-release11-150 || status=1; \
	$(MAKE) --no-print-directory trace-fast GRADE_TRACE_ODB=$(FAST_RESULTS)/6_final.odb GRADE_TRACE_SPEF_DIR=$(FAST_DIR)/signoff/parasitics \
		GRADE_TRACE_SDC_DIR=constraints GRADE_TRACE_DIR=$(FAST_DIR)/trace-grade-133 || status=1; \
	$(MAKE) --no-print-directory trace-fast GRADE_TRACE_ODB=$(FAST_RESULTS)/6_final.odb GRADE_TRACE_SPEF_DIR=$(FAST_DIR)/signoff/parasitics \
		GRADE_TRACE_DIR=$(FAST_DIR)/trace-grade-150 || status=1; \
	exit $$status

# Release 1.6: the 32 KB derivative of release 1.1. Release 1.1's patched sources with the patches of
# 32k/ applied to a copy, synthesized with release 1.0's constraints against the 512-set macros and laid
# out in an outline of its own, with the settings of flow/32k.mk.
K32_NAME := 32k
K32_DIR := build/$(K32_NAME)
K32_SOURCES := $(K32_DIR)/src
K32_PATCHES := $(sort $(wildcard 32k/*.patch))
K32_DESIGN := 32k/design.json
K32_CONFIG := signoff/$(TOP)_$(K32_NAME).toml
K32_FLOW := build/flow-$(K32_NAME)
K32_RESULTS := $(K32_FLOW)/results/ihp-sg13g2/$(TOP)/base
K32_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
K32_OUTLINE_ARGS :=
K32_CHECK_ARGS := --east-strip-um 60
K32_FLOW_VARS = DESIGN_JSON=$(K32_DESIGN) MACROS='$(K32_MACROS)' SYNTH_DIR=$(K32_DIR)/synth SYNTH_RECORD=$(K32_DIR)/synth/cells.txt \
	FLOW_DIR=$(K32_FLOW) LAYOUT_CONFIG=flow/32k.mk OUTLINE_ARGS='$(K32_OUTLINE_ARGS)' FLOORPLAN_CHECK_ARGS='$(K32_CHECK_ARGS)' \
	SIGNOFF_CONFIG=$(K32_CONFIG) EARLY_DIR=$(K32_DIR)/signoff-early
K32_VARS = $(K32_FLOW_VARS) VIEWS_DIR=$(K32_DIR)/views VIEWS_LOGS=$(K32_DIR)/views-logs \
	SIGNOFF_PRE_DIR=$(K32_DIR)/signoff-pre SIGNOFF_DIR=$(K32_DIR)/signoff VIEWS_CHECK_DIR=$(K32_DIR)/views-check \
	VIEWS_KNOWN_DIFFERENCES=views/$(K32_NAME)/known_differences.txt REPORTS_DIR=$(K32_DIR)/reports \
	IR_VOLTAGES=$(K32_DIR)/signoff/ir CROSSING_SPEF_DIR=$(K32_DIR)/signoff/parasitics \
	SCAN_DIR=$(K32_DIR)/scan RESET_X_DIR=$(K32_DIR)/reset-x
K32_STAGES := floorplan global-place place cts route finish gds
.PHONY: 32k-sources 32k-synth 32k-bench 32k-lint $(K32_STAGES:%=32k-%) 32k-ci-flow 32k-early 32k-check-floorplan \
	32k-views 32k-reports 32k-trace 32k-check-views 32k-signoff-ci 32k-trial-trace 32k-trial-trace-cts signoff-32k release-32k

32k-sources: $(K32_SOURCES)/applied.done

$(K32_SOURCES)/inputs.sum: $(ECO_SOURCES)/applied.done FORCE
	$(call sum-inputs,$(K32_PATCHES) $(wildcard $(ECO_SOURCES)/rtl/*.sv) $(wildcard $(ECO_SOURCES)/tb/*.sv) \
		$(wildcard $(ECO_SOURCES)/tb/*/*),)

$(K32_SOURCES)/applied.done: $(K32_SOURCES)/inputs.sum
	rm -rf $(K32_SOURCES)/rtl $(K32_SOURCES)/tb
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(K32_SOURCES)/
	for patch in $(K32_PATCHES); do patch -p1 -s -d $(K32_SOURCES) < $$patch || exit 1; done
	touch $@

32k-bench: 32k-sources
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(K32_DESIGN) MACROS='$(K32_MACROS)' SIGNOFF_CONFIG=$(K32_CONFIG) \
		BENCH_DIR=$(K32_DIR)/bench

32k-lint: 32k-sources
	$(MAKE) --no-print-directory lint DESIGN_JSON=$(K32_DESIGN) MACROS='$(K32_MACROS)' LINT_DIR=$(K32_DIR)/lint

32k-synth: 32k-sources
	$(MAKE) --no-print-directory synth $(K32_FLOW_VARS)

$(K32_STAGES:%=32k-%): 32k-%: 32k-sources
	$(MAKE) --no-print-directory $* $(K32_FLOW_VARS)

32k-ci-flow: 32k-sources
	$(MAKE) --no-print-directory ci-flow $(K32_FLOW_VARS)

32k-reset-window: 32k-sources
	$(MAKE) --no-print-directory reset-window $(K32_FLOW_VARS) RESET_WINDOW_DIR=$(K32_DIR)/reset-window

32k-early: 32k-sources
	$(MAKE) --no-print-directory early $(K32_FLOW_VARS)

32k-check-floorplan: 32k-sources
	$(MAKE) --no-print-directory check-floorplan $(K32_FLOW_VARS)

# sign-off's lock, design and bench checks on the patched copy
32k-signoff-ci: 32k-sources
	signoff run $(K32_CONFIG) -j $(THREADS) --only $(ECO_CI_CHECKS) --out $(K32_DIR)/signoff-ci

32k-views: 32k-gds
	$(MAKE) --no-print-directory views $(K32_VARS)

32k-reports: 32k-gds
	$(MAKE) --no-print-directory reports $(K32_VARS)

32k-check-views: 32k-views
	$(MAKE) --no-print-directory check-views $(K32_VARS)

32k-trace: 32k-gds
	$(MAKE) --no-print-directory trace $(K32_VARS)

# the trial: release 1.6's placed layout timed at all three corners with ideal clocks and the
# placement's wire estimate, its endpoints sorted by path class
32k-trial-trace: 32k-place
	$(MAKE) --no-print-directory trace-fast $(K32_FLOW_VARS) GRADE_TRACE_ODB=$(K32_RESULTS)/3_place.odb GRADE_TRACE_SDC_DIR=constraints \
		GRADE_TRACE_DIR=$(K32_DIR)/trial-trace TRACE_PLACED=1 PLATFORM_DIR=$(PLATFORM_DIR)

# the derivative's sign-off and own checks, as for the 150 MHz grade
signoff-32k: 32k-sources
	status=0; \
	$(MAKE) --no-print-directory 32k-synth || status=1; \
	$(MAKE) --no-print-directory 32k-gds || status=1; \
	signoff run $(K32_CONFIG) -j $(THREADS) --only $(SIGNOFF_PRE_CHECKS) --out $(K32_DIR)/signoff-pre || status=1; \
	$(MAKE) --no-print-directory views $(K32_VARS) || status=1; \
	$(MAKE) --no-print-directory report-ir-result $(K32_VARS) IR_VOLTAGES=$(K32_DIR)/signoff-pre/ir || status=1; \
	signoff run $(K32_CONFIG) -j $(THREADS) --record --out $(K32_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory final-def $(K32_VARS) || status=1; \
	python3 scripts/check_floorplan.py --def $(K32_FLOW)/final/$(TOP).def --lef $(TECH_LEF) $(STD_LEF) \
		$(foreach macro,$(K32_MACROS),$(SRAM_DIR)/lef/$(macro).lef) --config flow/config.mk $(K32_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-sim $(K32_VARS) NETLIST=$(K32_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-x-routed $(K32_VARS) || status=1; \
	$(MAKE) --no-print-directory reports $(K32_VARS) || status=1; \
	$(MAKE) --no-print-directory check-views $(K32_VARS) || status=1; \
	exit $$status

release-32k:
	signoff run $(K32_CONFIG) -j $(THREADS) --release --out $(K32_DIR)/signoff-release

# the same after the trial's clock tree and its repair
32k-trial-trace-cts: 32k-cts
	$(MAKE) --no-print-directory trace-fast $(K32_FLOW_VARS) GRADE_TRACE_ODB=$(K32_RESULTS)/4_cts.odb GRADE_TRACE_SDC_DIR=constraints \
		GRADE_TRACE_DIR=$(K32_DIR)/trial-trace-cts TRACE_PLACED=1 TRACE_TREE=1 PLATFORM_DIR=$(PLATFORM_DIR)

# instances by unit of the top for release 1.1 and release 1.6, from a synthesis of each that keeps the
# modules of the top's instances, since the flat netlists leave logic cells without their unit
UNIT_MODULES := lsu_pipe lsu_lru lsu_store_buffer lsu_miss_table lsu_thread_switch lsu_refill lsu_csr lsu_mbist \
	lsu_sram_data lsu_sram_tag lsu_reset_sync lsu_sync
UNIT_SYNTH_DIR = $(SYNTH_DIR)-units
.PHONY: unit-synth unit-counts

unit-synth: base-sources
	$(call run-unit-synthesis,$(UNIT_SYNTH_DIR),$(UNIT_MODULES))

unit-counts: eco-sources 32k-sources
	$(MAKE) --no-print-directory unit-synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth
	$(MAKE) --no-print-directory unit-synth $(K32_FLOW_VARS)
	python3 scripts/unit_counts.py --liberty $(STD_SLOW_LIB) --macros '$(MACROS) $(K32_MACROS)' --top $(TOP) \
		--label 'release 1.1' --counts $(ECO_DIR)/synth-units/counts.txt \
		--label 'release 1.6' --counts $(K32_DIR)/synth-units/counts.txt \
		--out $(K32_DIR)/unit_counts.txt $(ECO_DIR)/synth-units/$(TOP).v $(K32_DIR)/synth-units/$(TOP).v

# Release 1.7: the low-power part of release 1.1. Release 1.1's patched sources with the patches of lp/
# applied to a copy, synthesized with clock gates from the registers' enables against constraints of
# its own, and laid out afresh in release 1.1's outline, pins and taps, with the settings of flow/lp.mk.
LP_NAME := lp
LP_DIR := build/$(LP_NAME)
LP_SOURCES := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_DESIGN := lp/design.json
LP_CONFIG := signoff/$(TOP)_$(LP_NAME).toml
LP_FLOW := build/flow-$(LP_NAME)
LP_RESULTS := $(LP_FLOW)/results/ihp-sg13g2/$(TOP)/base
LP_CHECK_ARGS :=
LP_FLOW_VARS = DESIGN_JSON=$(LP_DESIGN) SYNTH_DIR=$(LP_DIR)/synth SYNTH_RECORD=$(LP_DIR)/synth/cells.txt \
	SYNTH_SDC=constraints/lp/synth.sdc CLOCK_GATE_CELL=sg13g2_slgcp_1 \
	FLOW_DIR=$(LP_FLOW) LAYOUT_CONFIG=flow/lp.mk FLOORPLAN_CHECK_ARGS='$(LP_CHECK_ARGS)' \
	SIGNOFF_CONFIG=$(LP_CONFIG) EARLY_DIR=$(LP_DIR)/signoff-early
LP_VARS = $(LP_FLOW_VARS) VIEWS_DIR=$(LP_DIR)/views VIEWS_LOGS=$(LP_DIR)/views-logs \
	SIGNOFF_PRE_DIR=$(LP_DIR)/signoff-pre SIGNOFF_DIR=$(LP_DIR)/signoff VIEWS_CHECK_DIR=$(LP_DIR)/views-check \
	VIEWS_KNOWN_DIFFERENCES=views/$(LP_NAME)/known_differences.txt REPORTS_DIR=$(LP_DIR)/reports \
	IR_VOLTAGES=$(LP_DIR)/signoff/ir CROSSING_SPEF_DIR=$(LP_DIR)/signoff/parasitics \
	SCAN_DIR=$(LP_DIR)/scan RESET_X_DIR=$(LP_DIR)/reset-x
LP_STAGES := floorplan global-place place cts route finish gds
.PHONY: lp-sources lp-synth lp-bench lp-lint $(LP_STAGES:%=lp-%) lp-ci-flow lp-early lp-check-floorplan lp-signoff-ci \
	lp-equiv lp-equiv-run lp-equiv-release11 lp-equiv-narrowed lp-views lp-reports lp-trace lp-check-views lp-check-pins signoff-lp release-lp

lp-sources: $(LP_SOURCES)/applied.done

$(LP_SOURCES)/inputs.sum: $(ECO_SOURCES)/applied.done FORCE
	$(call sum-inputs,$(LP_PATCHES) $(wildcard $(ECO_SOURCES)/rtl/*.sv) $(wildcard $(ECO_SOURCES)/tb/*.sv) \
		$(wildcard $(ECO_SOURCES)/tb/*/*),)

$(LP_SOURCES)/applied.done: $(LP_SOURCES)/inputs.sum
	rm -rf $(LP_SOURCES)/rtl $(LP_SOURCES)/tb
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SOURCES) < $$patch || exit 1; done
	touch $@

lp-bench: lp-sources
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(LP_DESIGN) SIGNOFF_CONFIG=$(LP_CONFIG) BENCH_DIR=$(LP_DIR)/bench

lp-lint: lp-sources
	$(MAKE) --no-print-directory lint DESIGN_JSON=$(LP_DESIGN) LINT_DIR=$(LP_DIR)/lint

lp-synth: lp-sources
	$(MAKE) --no-print-directory synth $(LP_FLOW_VARS)

$(LP_STAGES:%=lp-%): lp-%: lp-sources
	$(MAKE) --no-print-directory $* $(LP_FLOW_VARS)

lp-ci-flow: lp-sources
	$(MAKE) --no-print-directory ci-flow $(LP_FLOW_VARS)

lp-reset-window: lp-sources
	$(MAKE) --no-print-directory reset-window $(LP_FLOW_VARS) RESET_WINDOW_DIR=$(LP_DIR)/reset-window

lp-early: lp-sources
	$(MAKE) --no-print-directory early $(LP_FLOW_VARS)

lp-check-floorplan: lp-sources
	$(MAKE) --no-print-directory check-floorplan $(LP_FLOW_VARS)

# sign-off's lock, design and bench checks on the patched copy
lp-signoff-ci: lp-sources
	signoff run $(LP_CONFIG) -j $(THREADS) --only $(ECO_CI_CHECKS) --out $(LP_DIR)/signoff-ci

# the clock gates that synthesis inferred, proved with the placed, stitched netlist against the patched RTL
lp-equiv: lp-ci-flow
	$(MAKE) --no-print-directory lp-equiv-run $(LP_FLOW_VARS) PLACED_NETLIST=$(LP_FLOW)/placed/$(TOP).v \
		EQUIV_REAL=$(realpath build)/lp/equiv

lp-equiv-run:
	$(run-equivalence)

# the part's placed netlist against release 1.1's RTL: the register block's gates and the inferred ones
# stand for their enables, so a pass shows that no port sees the patch with scan_en at 0
lp-equiv-release11: lp-ci-flow
	$(MAKE) --no-print-directory lp-equiv-run DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(LP_DIR)/synth CLOCK_GATE_CELL=sg13g2_slgcp_1 \
		PLACED_NETLIST=$(LP_FLOW)/placed/$(TOP).v EQUIV_REAL=$(realpath build)/lp/equiv-release11

# The inferred gates' check seen to fail: the bench's directed run passes on the synthesized netlist
# and fails on a copy in which one inferred gate's enable is narrowed to its AND with an input bit.
# The gate is the first that clocks store-buffer registers, whose loads the directed run reads back;
# the first gate in the netlist can clock registers that the run never loads, such as the memory
# test's. The proof itself ends undecided on such a copy, which fails it too, but names no difference.
lp-equiv-narrowed: lp-synth
	mkdir -p $(LP_DIR)/narrowed
	python3 scripts/narrow_gate.py --netlist $(LP_DIR)/synth/$(TOP).v --out $(LP_DIR)/narrowed/$(TOP).v --registers 'u_store_buffer\.' \
		> $(LP_DIR)/narrowed/narrow.log
	cat $(LP_DIR)/narrowed/narrow.log
	$(MAKE) --no-print-directory lp-netlist-bench DESIGN_JSON=$(LP_DESIGN) SIGNOFF_CONFIG=$(LP_CONFIG) NETLIST=$(LP_DIR)/synth/$(TOP).v LOG=$(LP_DIR)/narrowed/clean.log \
		|| { echo "lp-equiv-narrowed: the directed run fails on the synthesized netlist"; exit 1; }
	if $(MAKE) --no-print-directory lp-netlist-bench DESIGN_JSON=$(LP_DESIGN) SIGNOFF_CONFIG=$(LP_CONFIG) NETLIST=$(LP_DIR)/narrowed/$(TOP).v LOG=$(LP_DIR)/narrowed/narrowed.log; then \
		echo "lp-equiv-narrowed: the directed run passes with a narrowed enable"; exit 1; fi
	echo "lp-equiv-narrowed: the narrowed enable fails the directed run"

.PHONY: lp-netlist-bench
lp-netlist-bench:
	$(call run-netlist-bench,$(NETLIST),+test=directed,$(LOG))

lp-views: lp-gds
	$(MAKE) --no-print-directory views $(LP_VARS)

lp-reports: lp-gds
	$(MAKE) --no-print-directory reports $(LP_VARS)

lp-check-views: lp-views
	$(MAKE) --no-print-directory check-views $(LP_VARS)

lp-trace: lp-gds
	$(MAKE) --no-print-directory trace $(LP_VARS)

# the part's abstract against release 1.1's: outline, every signal pin's layer and shape, and the
# supply pins under the taps
lp-check-pins: lp-views
	python3 scripts/compare_lef_pins.py --reference views/way_disable/$(TOP).lef --grade $(LP_DIR)/views/$(TOP).lef \
		--taps views/way_disable/taps.csv

# the part's sign-off and own checks, as for the 150 MHz grade, with its power traced against release 1.1's
signoff-lp: lp-sources
	status=0; \
	$(MAKE) --no-print-directory lp-synth || status=1; \
	$(MAKE) --no-print-directory lp-gds || status=1; \
	signoff run $(LP_CONFIG) -j $(THREADS) --only $(SIGNOFF_PRE_CHECKS) --out $(LP_DIR)/signoff-pre || status=1; \
	$(MAKE) --no-print-directory views $(LP_VARS) || status=1; \
	$(MAKE) --no-print-directory report-ir-result $(LP_VARS) IR_VOLTAGES=$(LP_DIR)/signoff-pre/ir || status=1; \
	signoff run $(LP_CONFIG) -j $(THREADS) --record --out $(LP_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory final-def $(LP_VARS) || status=1; \
	python3 scripts/check_floorplan.py --def $(LP_FLOW)/final/$(TOP).def --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) \
		--config flow/config.mk $(LP_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-check-pins || status=1; \
	$(MAKE) --no-print-directory scan-sim $(LP_VARS) NETLIST=$(LP_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-x-routed $(LP_VARS) || status=1; \
	$(MAKE) --no-print-directory reports $(LP_VARS) || status=1; \
	$(MAKE) --no-print-directory check-views $(LP_VARS) || status=1; \
	$(MAKE) --no-print-directory lp-equiv || status=1; \
	$(MAKE) --no-print-directory lp-equiv-release11 || status=1; \
	$(MAKE) --no-print-directory lp-equiv-narrowed || status=1; \
	$(MAKE) --no-print-directory lp-power-trace || status=1; \
	exit $$status

release-lp:
	signoff run $(LP_CONFIG) -j $(THREADS) --release --out $(LP_DIR)/signoff-release

# Power by class and by unit from a sign-off's table of every instance, each register's clock traced
# through the routed netlist to a gate or a port. Release 1.1's trace is the default and the baseline
# that a later layout's trace is set beside, so it is written first.

POWER_TRACE_INSTANCES ?= $(ECO_DIR)/signoff/power/instances.tsv
POWER_TRACE_NETLIST ?= $(ECO_RESULTS)/6_final.v
POWER_TRACE_ACTIVITY ?= $(ECO_DIR)/signoff/activity/activity.tcl
POWER_TRACE_REPORT ?= $(dir $(POWER_TRACE_INSTANCES))../report.json
POWER_TRACE_DIR ?= $(ECO_DIR)/power-trace
POWER_TRACE_LABEL ?= release 1.1.2
POWER_TRACE_BASELINE ?= $(ECO_DIR)/power-trace/power_trace.json
POWER_TRACE_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TRACE_MACRO_LIBERTY ?= $(foreach macro,$(MACROS) $(K32_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# the baseline is left out only where it is the trace being written
POWER_TRACE_COMPARE = $(if $(POWER_TRACE_BASELINE),$(if $(filter $(abspath $(POWER_TRACE_BASELINE)),$(abspath $(POWER_TRACE_DIR)/power_trace.json)),,--baseline $(POWER_TRACE_BASELINE)))

.PHONY: power-trace lp-power-trace

power-trace:
	mkdir -p $(POWER_TRACE_DIR)
	python3 scripts/power_trace.py --instances $(POWER_TRACE_INSTANCES) --netlist $(POWER_TRACE_NETLIST) \
		$(if $(POWER_TRACE_ACTIVITY),--activity $(POWER_TRACE_ACTIVITY)) --report $(POWER_TRACE_REPORT) \
		$(foreach lib,$(POWER_TRACE_LIBERTY),--liberty $(lib)) $(foreach lib,$(POWER_TRACE_MACRO_LIBERTY),--macro-liberty $(lib)) \
		--label '$(POWER_TRACE_LABEL)' $(POWER_TRACE_COMPARE) \
		--json $(POWER_TRACE_DIR)/power_trace.json --text $(POWER_TRACE_DIR)/power_trace.txt
	@sed -n '/^Power by class/,/^$$/p' $(POWER_TRACE_DIR)/power_trace.txt

lp-power-trace:
	$(MAKE) --no-print-directory power-trace
	$(MAKE) --no-print-directory power-trace POWER_TRACE_INSTANCES=$(LP_DIR)/signoff/power/instances.tsv \
		POWER_TRACE_NETLIST=$(LP_RESULTS)/6_final.v POWER_TRACE_ACTIVITY=$(LP_DIR)/signoff/activity/activity.tcl \
		POWER_TRACE_DIR=$(LP_DIR)/power-trace POWER_TRACE_LABEL='release 1.7.2'

# instances by unit of the top for release 1.1 and release 1.7, as for release 1.6
.PHONY: lp-unit-counts
lp-unit-counts: eco-sources lp-sources
	$(MAKE) --no-print-directory unit-synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth
	$(MAKE) --no-print-directory unit-synth $(LP_FLOW_VARS)
	python3 scripts/unit_counts.py --liberty $(STD_SLOW_LIB) --macros '$(MACROS)' --top $(TOP) \
		--label 'release 1.1' --counts $(ECO_DIR)/synth-units/counts.txt \
		--label 'release 1.7' --counts $(LP_DIR)/synth-units/counts.txt \
		--out $(LP_DIR)/unit_counts.txt $(ECO_DIR)/synth-units/$(TOP).v $(LP_DIR)/synth-units/$(TOP).v
