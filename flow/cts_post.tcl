# port budgets count from the mean clock arrival, which exists only now that the tree is built
set ::clock_tree_built 1
source $::env(LSU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_cfg drives a far smaller tree than clk_core: its root is delayed until both reach their
# registers together on average, because each clk_cfg edge is timed against a clk_core edge
proc mean_insertion {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set cfg_root [get_full_name [get_nets -of_objects [get_ports clk_cfg]]]
set cfg_delays 0
while {[mean_insertion clk_core] - [mean_insertion clk_cfg] > 0.06 && $cfg_delays < 40} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $cfg_root -buffer_name clk_cfg_delay -net_name clk_cfg_delay
  estimate_parasitics -placement
  incr cfg_delays
}
utl::info FLW 941 "[format {clk_cfg root delayed by %d buffers, mean insertion %.3f ns against %.3f ns of clk_core} \
  $cfg_delays [mean_insertion clk_cfg] [mean_insertion clk_core]]"

# a buffer at every signal port, kept through later repair: placement leaves out ports whose
# outside the constraints give, and repair takes out buffers that timing does not need
set block [ord::get_db_block]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$port getName]]} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} {
    set buffer [lindex $cells 0]
  } elseif {[llength $cells] == 0} {
    continue
  } else {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer -net_name port_net]
    incr port_buffers
  }
  if {[catch {set_dont_touch [$buffer getName]}]} {
    set_dont_touch [get_full_name $buffer]
  }
}
utl::info FLW 940 "$port_buffers port buffers added"

# timing repair against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
