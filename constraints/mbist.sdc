set core_period 7.518
set cfg_period 15.036
source constraints/clocks.tcl

# memory test mode: scan and reset bypass held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist_en is not held at 1 here. The test starts on its rising edge, so this mode times
# that edge into the synchronizer instead.

set test_delay 3.0
source constraints/ports.tcl
