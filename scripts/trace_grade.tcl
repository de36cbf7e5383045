# the endpoints of a layout under a slack bound against a mode's constraints at one corner, with
# sign-off's parasitics of a routed layout or the estimate of a placed one, one path an endpoint
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# a trial before routing has no extraction: the placement's wire estimate, with ideal clocks until
# the tree is built
set placed [expr {[info exists ::env(TRACE_PLACED)] && $::env(TRACE_PLACED) == 1}]
set tree [expr {[info exists ::env(TRACE_TREE)] && $::env(TRACE_TREE) == 1}]
if {$placed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(MODE_SDC)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
} else {
  read_spef $::env(STAGE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
}

# the mean clock arrival at the registers, from which the port budgets count
foreach clock {clk_core clk_cfg} {
  puts [format "trace-grade: %s %s mean arrival %s %.3f ns" $::env(MODE_NAME) $::env(CORNER_NAME) $clock \
    [mean_clock_arrival $clock]]
}

set bound $::env(TRACE_SLACK_MAX)
foreach {delay name} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  puts "trace-grade: $::env(MODE_NAME) $::env(CORNER_NAME) $name failing [llength $ends]"
  report_checks -path_delay $delay -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 4 > $::env(TRACE_OUT)_$name.rpt
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
