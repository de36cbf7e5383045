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

# Capture registers clocked after their macro: the tree brings each macro's clock pin about 0.2 ns
# after the registers that capture its read, which the 512-deep macros' read cannot spare. Buffers
# in front of each capture group's clock gate delay its registers until their earliest clock arrives
# CAPTURE_CLOCK_OFFSET after the macro's, at the slow corner.
if {[info exists ::env(CAPTURE_CLOCK_OFFSET)]} {
  proc capture_offset {gate_name macro_name register_pattern} {
    set macro_arrival [get_property [get_pins $macro_name/A_CLK] arrival_max_rise]
    set earliest {}
    foreach pin [get_pins -of_objects [get_cells $register_pattern] -filter "is_clock == 1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$earliest eq {} || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    return [expr {$earliest - $macro_arrival}]
  }

  set capture_groups {}
  for {set way 0} {$way < 4} {incr way} {
    for {set bank 0} {$bank < 2} {incr bank} {
      set index [expr {2 * $way + $bank}]
      lappend capture_groups "u_pipe.g_data_capture\[$index\].u_gate.u_cell" "u_data_w${way}_b${bank}.u_macro" \
        "u_pipe.g_data_capture\[$index\].capture*"
    }
    lappend capture_groups "u_pipe.g_tag_capture\[$way\].u_gate.u_cell" "u_tag_w${way}.u_macro" \
      "u_pipe.g_tag_capture\[$way\].capture*"
  }
  set offset_buffers 0
  foreach {gate macro registers} $capture_groups {
    set before [capture_offset $gate $macro $registers]
    set steps 0
    while {[capture_offset $gate $macro $registers] < $::env(CAPTURE_CLOCK_OFFSET) && $steps < 8} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $gate/CLK] -buffer_name capture_delay -net_name capture_delay
      estimate_parasitics -placement
      incr steps
    }
    incr offset_buffers $steps
    utl::info FLW 944 [format "capture clock of %s: %.3f ns after its macro, %.3f ns with %d buffers" \
      $macro $before [capture_offset $gate $macro $registers] $steps]
  }
  utl::info FLW 945 "$offset_buffers capture clock buffers added"
}

# a buffer at every signal port, kept through later repair: placement leaves out ports whose
# outside the constraints give, and repair takes out buffers that timing does not need
set block [ord::get_db_block]
set port_buffers 0
set buffers_at_pins [expr {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)}]
if {$buffers_at_pins} {
  source [file join [file dirname [info script]] port_buffers.tcl]
  port_sites_setup
}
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
    if {$buffers_at_pins} {
      place_at_pin $buffer $port
    }
  }
  if {[catch {set_dont_touch [$buffer getName]}]} {
    set_dont_touch [get_full_name $buffer]
  }
}
utl::info FLW 940 "$port_buffers port buffers added"

# Far output registers get a buffer beside them for the wire to their port buffer. The estimates
# before routing read about half the capacitance that extraction finds on such a wire (192 fF at
# global route, 313 fF extracted and 351 fF at sign-off's slow corner on an 850 um net), so repair
# left a scan flop driving it alone, past its 300 fF limit.
set far_limit [ord::microns_to_dbu 600]
set far_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach port_iterm [$net getITerms] {
    set port_input [[$port_iterm getInst] findITerm A]
    if {$port_input eq "NULL" || [$port_input getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$port_input getNet] getITerms] {
      if {![$driver isOutputSignal] || ![[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$port_input getAvgXY] found input_x input_y
      if {abs($driver_x - $input_x) + abs($driver_y - $input_y) > $far_limit} {
        set port_buffer [[$port_input getInst] getName]
        unset_dont_touch $port_buffer
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins "$port_buffer/[[$port_input getMTerm] getName]" \
          -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
          -buffer_name far_output -net_name far_output_net
        set_dont_touch $port_buffer
        incr far_buffers
      }
    }
  }
}
utl::info FLW 942 "$far_buffers far output registers buffered"

# timing repair against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
if {$buffers_at_pins} {
  report_port_buffers "clock tree"
}
