set core_period 40.0
set cfg_period 40.0
source constraints/clocks.tcl

# scan shift: muxes on the scan path and the reset bypass
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set test_delay 10.0
source constraints/ports.tcl
