set core_period 7.518
set cfg_period 15.036
source constraints/clocks.tcl
set_case_analysis 0 [get_ports test_mode]
set test_delay 3.0

# Synthesis turns no enable into a clock gate where the registers' clear comes from an input under a
# path exception or timed on both clocks. So the resets' release bounds are left out here, and
# test_mode, held at 0, is timed on clk_core alone; the layout and sign-off keep both as written.
set ports_file [open constraints/ports.tcl]
set ports_text [read $ports_file]
close $ports_file
eval [regsub -all -line {^set_max_delay .*$} $ports_text {}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[7]}]

# test controls and memory test status
set_input_delay {*}$core -max $test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$cfg -max $test_delay -add_delay [get_ports scan_en]
set_input_delay {*}$cfg -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max $test_delay [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail}]
