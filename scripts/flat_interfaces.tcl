# sign-off's flat timing of one mode and corner, by interface, with the arrival of each budget's reference register
source [file dirname [info script]]/interfaces.tcl
foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(SIGNOFF_ODB)
read_spef $::env(SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(MODE_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

sta::worst_slack_cmd max
set out [open $::env(OUT) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} { lappend times [format %.4f [expr {$time * 1e9}]] }
        }
    }
    if {[llength $times] != 2} { error "no arrival of $clock at its reference register" }
    puts $out [join [list latency $clock {*}$times [lindex [split $key ,] 1]] \t]
}
report_interfaces $out
close $out
