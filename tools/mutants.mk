# equivalence of a mutated copy of the RTL with the RTL, from reset, with registers that the copy
# leaves without reset starting at any value

MUTANT_CLOCKS := 'clk_core', 'clk_cfg'
MUTANT_RESETS := rst_core_n: 0, rst_cfg_n: 0
MUTANT_CONSTANTS := scan_en: 0

# the reference, the job, and the run, in the real folder $(1) with inputs in in/; $(2): top;
# $(3): files read before the RTL; $(4): the reference's RTL when it is not the unchanged RTL
define mutant-reference-and-run
	$(GATESYN) ref --top $(2) --lib $(STD_SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
		--findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) $(or $(4),$(RTL_FILES)) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(1)/synth/stages $(1)/in/stages
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/in/ref.found; then golden_x=dont_care; fi; \
	sed -e 's|@STD_LIB@|$(STD_SLOW_LIB)|' -e "s|@MACRO_LIBS@|'$(subst $(space),'$(comma) ',$(strip $(MACRO_SLOW_LIBS)))'|" \
		-e 's|@TOP@|$(2)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' \
		-e "s|@CLOCKS@|$(MUTANT_CLOCKS)|" -e 's|@RESETS@|$(MUTANT_RESETS)|' -e 's|@CONSTANTS@|$(MUTANT_CONSTANTS)|' \
		-e '/^constants: {}$$/d' -e "s|@GOLDEN_X@|$$golden_x|" tools/mutant_equiv.yaml > $(1)/job.yaml
	(cd $(1) && /usr/bin/time -f 'wall %e s' -o time.txt $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -5 equiv.log; cat time.txt; echo "exit $$status"; exit $$status)
endef

# the whole block: the copy in $(1)/rtl is synthesized with the design's own script and settings;
# $(4): the reference's RTL, as for mutant-reference-and-run
define run-mutant-equivalence
	rm -rf $(1)/synth $(1)/in $(1)/out
	mkdir -p $(1)/synth $(1)/in $(1)/out
	DESIGN_TOP=$(2) DESIGN_FILES="$(3) $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES)))" DESIGN_SDC=$(FLOW_SDC) \
	DESIGN_RESETS="$(RESETS)" STD_SLOW_LIB=$(STD_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_THREADS=$(THREADS) DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" \
	$(GATESYN) tools/synth.tcl $(1)/synth > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	cp $(1)/synth/$(2).v $(1)/in/net.v
	$(call mutant-reference-and-run,$(1),$(2),$(3),$(4))
endef

# one module alone, with all its inputs free: synthesized by flags, since the block's constraints
# name ports that the module lacks
define run-mutant-unit-equivalence
	rm -rf $(1)/synth $(1)/in $(1)/out
	mkdir -p $(1)/synth $(1)/in $(1)/out
	$(GATESYN) --top $(2) --lib $(STD_SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) --lef $(TECH_LEF) \
		--threads $(THREADS) $(addprefix --dont-use ,$(DONT_USE_CELLS)) --same-polarity --stages $(1)/synth/stages \
		-o $(1)/in/net.v $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) > $(1)/synth.log 2>&1 \
		|| { tail -30 $(1)/synth.log; exit 1; }
	$(call mutant-reference-and-run,$(1),$(2),)
endef
