# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile names only the variables and recipes defined here.

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
POPPY := poppy
EQCHECK := eqcheck

# synthesis
define run-synthesis
	rm -rf $(SYNTH_DIR)/stages
	DESIGN_TOP=$(TOP) DESIGN_FILES="$(RTL_FILES)" DESIGN_SDC=$(SYNTH_SDC) DESIGN_RESETS="$(RESETS)" \
	STD_SLOW_LIB=$(STD_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_THREADS=$(THREADS) DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" \
	CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" $(GATESYN) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-040|OUT-012|PROOF-001)\]' $(SYNTH_DIR)/synth.log
endef

# the same synthesis into the folder $(1), with the modules $(2) kept apart and written as modules
define run-unit-synthesis
	rm -rf $(1)
	mkdir -p $(1)
	DESIGN_TOP=$(TOP) DESIGN_FILES="$(RTL_FILES)" DESIGN_SDC=$(SYNTH_SDC) DESIGN_RESETS="$(RESETS)" \
	STD_SLOW_LIB=$(STD_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_THREADS=$(THREADS) DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" \
	CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" $(GATESYN) -e 'set argv $(1)' 'set_keep_hierarchy $(2)' 'source tools/synth.tcl' > $(1)/synth.log 2>&1 \
		|| { tail -30 $(1)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-040|OUT-012|PROOF-001)\]' $(1)/synth.log
endef

# layout flow, stage by stage through the flow's own targets
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
	LSU_SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
	NUM_CORES=$(THREADS)

# checks on the globally placed design, and its DEF and netlist for the later checks
define check-placed
	PLACED_DB=$(PLACED_DB) FLOW_SDC=$(FLOW_SDC) LIBS="$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)" PLACED_DIR=$(PLACED_DIR) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) tools/check_placed.tcl > $(PLACED_DIR)/check.log 2>&1 \
		|| { tail -30 $(PLACED_DIR)/check.log; exit 1; }
	! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing)' $(PLACED_DIR)/check.log
	grep -E '^placed:' $(PLACED_DIR)/check.log
endef

# equivalence of the placed, stitched netlist with the RTL; the checker refuses links and inputs in its own folder
define run-equivalence
	rm -rf $(EQUIV_REAL)/in $(EQUIV_REAL)/out
	mkdir -p $(EQUIV_REAL)/in $(EQUIV_REAL)/out
	$(GATESYN) ref --top $(TOP) --lib $(STD_SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
		--remove-port scan_out --findings $(EQUIV_REAL)/in/ref.found -o $(EQUIV_REAL)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_REAL)/ref.log 2>&1 || { tail -20 $(EQUIV_REAL)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(PLACED_NETLIST) $(EQUIV_REAL)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/in/stages
	clock_gates=; [ -z "$(CLOCK_GATE_CELL)" ] || clock_gates='clock_gates: as_enables'; \
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQUIV_REAL)/in/ref.found; then golden_x=dont_care; fi; \
	sed -e 's|@STD_LIB@|$(STD_SLOW_LIB)|' -e "s|@MACRO_LIBS@|'$(subst $(space),'$(comma) ',$(strip $(MACRO_SLOW_LIBS)))'|" \
		-e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|^@CLOCK_GATES@$$|$$clock_gates|" -e '/^$$/d' tools/equiv.yaml > $(EQUIV_REAL)/job.yaml
	cd $(EQUIV_REAL) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -15 $(EQUIV_REAL)/equiv.log; exit $$status
endef

# lint of the RTL, with the clock gate cell and the macros' models taken as given
define run-lint
	printf 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n' > $(LINT_DIR)/cells.v
	$(GATESYN) lint --top $(TOP) --rules chip --empty-blackboxes --ours $(LINT_DIR)/cells.v \
		$(addprefix --ours ,$(MACRO_MODELS)) $(RTL_FILES) 2>&1 | tee $(LINT_DIR)/lint.log
endef

# testbench runs on the RTL, one simulation a plusargs entry of design.json; the bench's own
# macro models wrap the kit's core and take the package of the bench, so they follow its files
define run-bench
	status=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | sed -e 's/^+//' -e 's/,+/,/g' -e 's/[^A-Za-z0-9=,]/_/g'); \
		$(POPPY) sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) \
			$(addprefix -v ,$(MACRO_CORE_MODEL) $(CELL_MODELS)) $(BENCH_FILES) $(BENCH_MODELS) $(RTL_FILES) \
			$$(echo $$run | tr ',' ' ') > $(BENCH_DIR)/$$name.log 2>&1; code=$$?; \
		last=$$(grep -v '^poppy:' $(BENCH_DIR)/$$name.log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
			echo "pass $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status
endef

# a DEF of the final database with its routing blockages, which the flow's own final DEF leaves out
define write-final-def
	mkdir -p $(FINAL_DIR)
	ln -sf $(abspath $(FLOW_RESULTS))/6_final.odb $(FINAL_DIR)/$(TOP).odb
	STAGE_ODB=$(FINAL_DIR)/$(TOP).odb $(LAYPNR) -exit -no_init flow/write_def.tcl > $(FINAL_DIR)/write_def.log 2>&1 \
		|| { tail -5 $(FINAL_DIR)/write_def.log; exit 1; }
endef

# reach of the register domain's reset into the data pins of the netlist $(1), reported in the folder $(2)
define run-reset-window
	test -f $(1) || { echo "reset-window: no netlist $(1)"; exit 1; }
	mkdir -p $(2)
	@NETLIST=$(1) LIBS="$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)" TOP=$(TOP) CORE_SAMPLED="$(RESET_WINDOW_SAMPLED)" \
		VIEW="$(RESET_WINDOW_VIEW)" $(LAYPNR) -exit -no_init -threads 1 scripts/reset_window.tcl \
		> $(2)/reset_window.log 2>&1; status=$$?; \
	grep '^reset-window:' $(2)/reset_window.log || tail -5 $(2)/reset_window.log; \
	[ $$status -eq 0 ] && [ "$$(grep '^reset-window:' $(2)/reset_window.log | tail -1)" = "reset-window: PASS" ]
endef
