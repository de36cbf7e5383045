# Command lines of the simulator for the scan and reset checks.
# The Makefile names only the recipes defined here.

# netlists and the RTL run at zero delay with the kit's functional models; a run that
# hangs is ended after SIM_SECONDS and fails
SIM_SECONDS = 900
SIM = timeout $(SIM_SECONDS) $(POPPY) sim
SIM_FLAGS = --timescale 1ns/1ps --threads $(THREADS) -nospecify +define+FUNCTIONAL \
	$(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS))

# chain trace of $(1), writing the testbench parameters into $(2)
scan-trace = python3 scripts/scan_chains.py $(1) --cells $(CELL_MODELS) $(MACRO_MODELS) \
	$(addprefix --clock ,$(SCAN_CLOCKS)) --include $(2)/scan_chains.svh > $(2)/chains.txt 2>&1

# shift through every chain of $(1) with the parameters in $(2)
scan-shift = $(SIM) --top scan_shift_tb $(SIM_FLAGS) +incdir+$(2) tb/scan/scan_shift_tb.sv $(1) \
	> $(2)/shift.log 2>&1 && [ "$$(grep -v '^poppy:' $(2)/shift.log | tail -1)" = "SCAN PASS" ]

# scan check of the netlist $(1) in the folder $(2): trace, then shift
define run-scan-sim
	test -f $(1) || { echo "scan-sim: no netlist $(1)"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1) $(2)/netlist.v
	@trace=pass; shifted=pass; \
	$(call scan-trace,$(2)/netlist.v,$(2)) || trace=FAIL; \
	$(call scan-shift,$(2)/netlist.v,$(2)) || shifted=FAIL; \
	cat $(2)/chains.txt; \
	grep -E '^(chain|SCAN|ERROR)|Error|error' $(2)/shift.log; \
	echo "scan-sim $(1): trace $$trace, shift $$shifted"; \
	[ $$trace = pass ] && [ $$shifted = pass ]
endef

# the same check on a copy of $(1) whose chain $(3) is broken in the middle; it passes only when both parts fail
define run-scan-sim-broken
	test -f $(1) || { echo "scan-sim-broken: no netlist $(1)"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/scan_chains.py $(1) --cells $(CELL_MODELS) $(MACRO_MODELS) $(addprefix --clock ,$(SCAN_CLOCKS)) \
		--break-chain $(3) --broken $(2)/netlist.v > $(2)/break.txt 2>&1 || { cat $(2)/break.txt; exit 1; }
	grep '^broken copy' $(2)/break.txt
	@trace=pass; shifted=pass; \
	$(call scan-trace,$(2)/netlist.v,$(2)) || trace=FAIL; \
	$(call scan-shift,$(2)/netlist.v,$(2)) || shifted=FAIL; \
	grep -E '^(chain $(3)|fault|scan chains)' $(2)/chains.txt; \
	grep -E '^(chain|SCAN|ERROR)|Error|error' $(2)/shift.log; \
	echo "scan-sim on the broken copy: trace $$trace, shift $$shifted"; \
	[ $$trace = FAIL ] && [ $$shifted = FAIL ]
endef

# reset runs on the sources $(1) into $(2), one from all-X for each reset that comes first;
# sets failed to the number of runs that did not pass
define reset-x-runs
	@failed=0; \
	for first in core cfg both; do \
		$(SIM) --top reset_x_tb $(SIM_FLAGS) tb/reset_x/reset_x_tb.sv $(1) +first=$$first \
			> $(2)/$$first.log 2>&1; code=$$?; \
		last=$$(grep -v '^poppy:' $(2)/$$first.log | tail -1); \
		grep -E '^[a-z]+ reset' $(2)/$$first.log | sed "s/^/  +first=$$first: /"; \
		if [ $$code -eq 0 ] && [ "$$last" = "RESET-X PASS" ]; then \
			echo "pass +first=$$first"; \
		else \
			grep -E '^x:|ERROR|Error|error' $(2)/$$first.log | head -12; \
			echo "FAIL +first=$$first"; failed=$$((failed + 1)); \
		fi; \
	done
endef

# reset check of the RTL
define run-reset-x-rtl
	rm -rf $(1)
	mkdir -p $(1)
	$(call reset-x-runs,$(RTL_FILES),$(1)); exit $$failed
endef

# reset check of the netlist $(1) in the folder $(2)
define run-reset-x-netlist
	test -f $(1) || { echo "reset-x: no netlist $(1)"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1) $(2)/netlist.v
	$(call reset-x-runs,$(2)/netlist.v,$(2)); exit $$failed
endef

# reset check of a copy of the RTL in which $(3) of the file $(2) has lost its reset; it passes only when every run fails
define run-reset-x-broken
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	python3 scripts/drop_reset.py $(1)/rtl/$(notdir $(2)) $(3)
	$(call reset-x-runs,$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))),$(1)); \
	echo "reset-x on the copy without the reset of $(3): $$failed of 3 runs failed"; \
	[ $$failed -eq 3 ]
endef

# one run of the testbench, plusargs $(2), on the netlist $(1) with the bench's macro models, its
# log in $(3); passes when the bench's last line is BENCH PASS
define run-netlist-bench
	$(SIM) --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) -nospecify +define+FUNCTIONAL \
		$(addprefix -v ,$(MACRO_CORE_MODEL) $(CELL_MODELS)) $(BENCH_FILES) $(BENCH_MODELS) $(1) $(2) > $(3) 2>&1; \
	grep -E '^(FAIL|BENCH)' $(3) | head -4; \
	[ "$$(grep -v '^poppy:' $(3) | tail -1)" = "BENCH PASS" ]
endef
