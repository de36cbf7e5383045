# port budgets count from the mean clock arrival, which exists only now that the tree is built
set ::clock_tree_built 1
source $::env(LSU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
