set core_period 7.518
set cfg_period 15.036
source constraints/clocks.tcl

# scan_en stays free in the layout flow, so that hold is repaired on the shift paths as well as
# on the functional ones. test_mode is held at 0: its input budget would otherwise be timed through
# the reset bypass into the recovery checks of every flop, a path that no mode has.
set_case_analysis 0 [get_ports test_mode]

set test_delay 3.0
source constraints/ports.tcl
