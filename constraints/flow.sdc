set core_period 7.518
set cfg_period 15.036
source constraints/clocks.tcl

# scan_en and test_mode stay free in the layout flow, so that hold is repaired on the shift
# paths and the reset bypass as well as on the functional ones.

set test_delay 3.0
source constraints/ports.tcl
