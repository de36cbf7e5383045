foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# a missing parasitics file stops the report, so that no estimate passes for it
if {![file readable $::env(STAGE_SPEF)]} {
  utl::error FLW 981 "cannot read $::env(STAGE_SPEF)"
}
read_spef $::env(STAGE_SPEF)

# the mode's own constraints, with port budgets taken from the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold slack of the paths between the two clocks, in each direction
set corner $::env(CORNER_NAME)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set failed 0
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts [format "crossing %-5s %-5s %-8s -> %-8s %-5s no path" $mode $corner $launch $capture $check]
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "crossing %-5s %-5s %-8s -> %-8s %-5s slack %7.3f ns  %s" $mode $corner $launch $capture $check \
      $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
  }
}

# the worst hold path across, with the uncertainty that it carries
report_checks -from [get_clocks clk_cfg] -to [get_clocks clk_core] -path_delay min -format full_clock_expanded

if {$failed} {
  utl::error FLW 982 "crossing paths in $mode at $corner have a negative slack or no path"
}
