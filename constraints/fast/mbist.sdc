# Release 1.5, the 150 MHz grade: clk_core at 6.666 ns and clk_cfg divided by two from it. Every port
# budget is the 133 MHz grade's times 133 / 150, the ratio of the clocks, rounded up to 10 ps, so that each
# neighbour keeps its share of the cycle; the test and status ports take the AXI master's, the fastest
# functional budget.
set core_period 6.666
set cfg_period 13.332
set execute_budget 3.02
set fetch_budget 3.46
set memory_budget 2.66
set register_budget 5.32
source constraints/clocks.tcl

# memory test mode: scan and reset bypass held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist_en is not held at 1 here. The test starts on its rising edge, so this mode times
# that edge into the synchronizer instead.

set test_delay 2.66
source constraints/ports.tcl
