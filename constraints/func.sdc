set core_period 7.518
set cfg_period 15.036
source constraints/clocks.tcl

# functional mode: scan, reset bypass and the memory test pin held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

set test_delay 3.0
source constraints/ports.tcl
