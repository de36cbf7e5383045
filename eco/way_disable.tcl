# the way-disable ECO on the routed database of release 1.0: edits, placement of the new cells
# alone, incremental global route, detailed route of the touched nets, antennas, fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set results $::env(RESULTS_DIR)

remove_fillers
global_route -start_incremental

# netlist
source $::env(ECO_DIR)/way_disable_netlist.tcl
write_db $results/eco_1_netlist.odb

# first place of each new cell: the mean of the drivers of its inputs and the loads of its
# output, repeated so that chains of new cells settle between their fixed ends
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::place($inst)]} {
    return $::place($inst)
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return ""
  }
  return [$inst getLocation]
}

foreach inst $patch_cells {
  set place($inst) ""
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $patch_cells {
    set locations {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
          lappend locations [pin_location $other]
        }
      }
      foreach bterm [$net getBTerms] {
        if {([$bterm getIoType] eq "OUTPUT") == $output} {
          set box [$bterm getBBox]
          lappend locations [list [$box xCenter] [$box yCenter]]
        }
      }
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach location $locations {
      if {$location ne ""} {
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
        incr count
      }
    }
    if {$count > 0} {
      set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# clock, reset and scan enable of each new register: the nearest existing net of its kind
# with room under the fanout limit
proc nearest_net {location candidates} {
  set best ""
  set best_distance 0
  foreach net $candidates {
    if {[sink_count $net] >= $::fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getLocation]
        set distance [expr {abs([lindex $driver 0] - [lindex $location 0]) + abs([lindex $driver 1] - [lindex $location 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 969 "ECO: no net with room near $location"
  }
  touch $best
  return $best
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {tie} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# candidates from the registers of lsu_csr, whose resets are those of their clock's domain
foreach clock {clk_cfg clk_core} {
  set clock_nets($clock) {}
  set reset_nets($clock) {}
  foreach net [$block getNets] {
    if {[regexp "^clknet_leaf_\[0-9\]+_$clock\$" [$net getName]]} {
      lappend clock_nets($clock) $net
    }
  }
}
set enable_nets {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [lsearch -exact $patch_cells $inst] >= 0} {
    continue
  }
  lappend enable_nets [$enable getNet]
  if {![string match "u_csr.*" [$inst getName]]} {
    continue
  }
  set reset [[$inst findITerm RESET_B] getNet]
  foreach clock {clk_cfg clk_core} {
    if {[lsearch -exact $clock_nets($clock) [[$inst findITerm CLK] getNet]] >= 0 && ![driven_by_tie $reset]} {
      lappend reset_nets($clock) $reset
    }
  }
}
set enable_nets [lsort -unique $enable_nets]
foreach clock {clk_cfg clk_core} {
  set reset_nets($clock) [lsort -unique $reset_nets($clock)]
  foreach register $registers($clock) {
    set inst $flop($register)
    [$inst findITerm CLK] connect [nearest_net $place($inst) $clock_nets($clock)]
    [$inst findITerm RESET_B] connect [nearest_net $place($inst) $reset_nets($clock)]
    [$inst findITerm SCE] connect [nearest_net $place($inst) $enable_nets]
  }
}

# legal places for the new cells alone, every start cell locked
foreach inst $patch_cells {
  $inst setLocation {*}$place($inst)
  $inst setPlacementStatus PLACED
}
set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $patch_cells $inst] < 0} {
    lappend start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement
global_connect
write_db $results/eco_2_place.odb

# new cells and their moves
set moved 0
foreach inst $patch_cells {
  set location [$inst getLocation]
  set target $place($inst)
  set distance [expr {(abs([lindex $location 0] - [lindex $target 0]) + abs([lindex $location 1] - [lindex $target 1])) / 1000.0}]
  puts [format "ECO cell %-40s %-18s at %8.2f %8.2f um, %6.2f um from its first place" [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] $distance]
}

# global route of the touched nets
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_db $results/eco_3_grt.odb
write_guides $results/eco_3_grt.guide
puts "ECO: [llength $touched_nets] nets rerouted"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins way_disable_*/*] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -through [get_pins way_disable_*/*] -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set patch_endpoints [get_pins -of_objects [get_cells {u_csr.aw_ways* u_csr.w_lane* u_csr.way_disable_* u_csr.ways_written* u_csr.cache_swept* u_csr.bresp_error* u_csr.s_axil_rdata[0]* u_csr.s_axil_rdata[1]* u_csr.s_axil_rdata[2]* u_csr.s_axil_rdata[3]* u_pipe.s3_waiting* u_pipe.s3_committed* u_pipe.hold_select*}] -filter "direction == input"]
report_checks -path_delay min -to $patch_endpoints -group_path_count 100 -endpoint_path_count 1 -format end
report_checks -path_delay max -to $patch_endpoints -group_path_count 100 -endpoint_path_count 1 -format end

# detailed route of the rerouted nets, antennas, fill and supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $results/eco_4_route.odb
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas
write_db $results/eco_5_antenna.odb
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/6_1_fill.odb
# the constraints of release 1.0 hold unchanged, for the final report and the views
file copy -force $results/eco_0_start.sdc $results/6_1_fill.sdc
file copy -force $results/eco_0_start.sdc $results/6_final.sdc
