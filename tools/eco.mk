# Command lines of the way-disable ECO on the routed database of release 1.0. The ECO session
# runs through the flow's own run target, in a flow variant of its own, and the flow's final
# report and GDS merge follow it on that variant.

define run-eco-layout
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_DIR=$(CURDIR)/eco RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME).tcl \
		RUN_LOG_NAME_STEM=eco_layout run > $(ECO_DIR)/layout.log 2>&1 || { tail -20 $(ECO_DIR)/layout.log; exit 1; }
	grep -E '^ECO:|ANT-000[12]|DPL-9537' $(ECO_DIR)/layout.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/finish.log; exit 1; }
endef

# the same flow calls on the ECO's variant, for the views of its layout
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
