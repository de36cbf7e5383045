# one mode's constraints on the routed netlist: paths found and endpoints left unconstrained
foreach library $::env(LIBS) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

if {$::env(ORIGINAL)} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source $::env(MODE_SDC)
} else {
    read_sdc $::env(MODE_SDC)
}
foreach clock [all_clocks] { set_propagated_clock $clock }

set text [sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }]
set unconstrained 0
regexp {(\d+) unconstrained endpoints} $report -> unconstrained
set out [open $::env(OUT) w]
foreach {delay check} {max setup min hold} {
    set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }] 1e30]
    puts $out [join [list $check [llength $ends] [format %.4f [expr {$worst * 1e9}]]] \t]
}
puts $out [join [list unconstrained $unconstrained] \t]
puts $out [join [list clocks [llength [all_clocks]]] \t]
close $out
