# the timing view of one corner under a wrapper top, by interface
source [file dirname [info script]]/interfaces.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
foreach library $::env(LIBS) { read_liberty $library }
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
read_sdc $::env(WRAPPER_SDC)
sta::set_analysis_type_cmd on_chip_variation

set out [open $::env(OUT) w]
report_interfaces $out
close $out
