set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set metal5 [$tech findLayer Metal5]

# metal5 of the core grid stays in the west region, so that the channels keep their metal5 tracks;
# there the rails take their supply from the TopMetal1 straps and the macro rows link those straps
set macro_boxes {}
set west_edge [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set west_edge [expr {min($west_edge, [$box xMin])}]
  }
}
set west_edge [expr {$west_edge - [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]}]
set margin [ord::microns_to_dbu 5]

proc over_macro {box boxes margin} {
  foreach macro $boxes {
    lassign $macro x1 y1 x2 y2
    if {[$box xMin] >= $x1 - $margin && [$box xMax] <= $x2 + $margin && [$box yMin] >= $y1 - $margin && [$box yMax] <= $y2 + $margin} {
      return 1
    }
  }
  return 0
}

set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] eq $metal5} {
          lappend vias $box
        }
      } elseif {[$box getTechLayer] eq $metal5 && [$box xMax] > $west_edge && ![over_macro $box $macro_boxes $margin]} {
        lappend straps $box
      }
    }
    foreach strap $straps {
      set end [$strap xMin]
      foreach via $vias {
        if {[$via yMin] < [$strap yMax] && [$via yMax] > [$strap yMin] && [$via xMax] <= $west_edge && [$via xMin] >= [$strap xMin]} {
          set end [expr {max($end, [$via xMax])}]
        }
      }
      set kept {}
      foreach via $vias {
        if {[$via yMin] < [$strap yMax] && [$via yMax] > [$strap yMin] && [$via xMin] >= $end && [$via xMax] <= [$strap xMax]
            && ![over_macro $via $macro_boxes 0]} {
          odb::dbSBox_destroy $via
        } else {
          lappend kept $via
        }
      }
      set vias $kept
      if {$end > [$strap xMin]} {
        odb::dbSBox_create $swire $metal5 [$strap xMin] [$strap yMin] $end [$strap yMax] [$strap getWireShapeType]
      }
      odb::dbSBox_destroy $strap
      incr trimmed
    }
  }
}
utl::info FLW 941 "metal5 straps cut back to the west region: $trimmed"

# where a macro's grid meets a trunk on a rail, the rail's via stack and the macro grid's via
# land on one spot; the smaller is left out, since their cuts would collide
set dropped 0
foreach net_name {VDD VSS} {
  set cuts [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      dict lappend cuts [[$via getBottomLayer] getName] $box
    }
  }
  dict for {layer boxes} $cuts {
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      set first [lindex $boxes $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set second [lindex $boxes $j]
        if {[$second yMin] >= [$first yMax]} {
          break
        }
        if {[$second xMin] < [$first xMax] && [$second xMax] > [$first xMin]} {
          set area_first [expr {double([$first getDX]) * [$first getDY]}]
          set area_second [expr {double([$second getDX]) * [$second getDY]}]
          lappend overlapped [expr {$area_first < $area_second ? $first : $second}]
        }
      }
    }
  }
}
if {[info exists overlapped]} {
  foreach box [lsort -unique $overlapped] {
    odb::dbSBox_destroy $box
    incr dropped
  }
}
utl::info FLW 943 "via arrays inside a larger one of the same net left out: $dropped"

# block pins where the chip lands its TopMetal2
set pin_layer [$tech findLayer TopMetal1]
set pin_length [ord::microns_to_dbu $::trunk_width]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set trunks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer && [$box getDX] >= $pin_length} {
        lappend trunks $box
      }
    }
  }
  set east_x [tcl::mathfunc::max {*}[lmap box $trunks {$box xMin}]]
  foreach box $trunks {
    set center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach tap $::north_taps {
      if {abs($center - $tap) <= $::trunk_width && [$box yMax] >= [$die yMax]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $pin_layer [$box xMin] [expr {[$die yMax] - $pin_length}] [$box xMax] [$die yMax]
        $pin setPlacementStatus FIRM
      }
    }
    if {[$box xMin] != $east_x} {
      continue
    }
    foreach tap $::east_taps {
      set y [ord::microns_to_dbu $tap]
      # pin edges on the manufacturing grid, or the deck flags them off grid
      set grid [$tech getManufacturingGrid]
      set pin_low [expr {($y - $pin_length / 2) / $grid * $grid}]
      set pin_high [expr {$pin_low + $pin_length}]
      if {[$box yMin] <= $pin_low && [$box yMax] >= $pin_high} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $pin_layer [$box xMin] $pin_low [$box xMax] $pin_high
        $pin setPlacementStatus FIRM
      }
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# read-data placement by way, where the layout's settings ask for it
if {[info exists ::env(READ_DATA_AT_PINS)] && $::env(READ_DATA_AT_PINS) ne "" && $::env(READ_DATA_AT_PINS) ne "0"} {
  source [file join [file dirname [info script]] read_data_place.tcl]
}

# register arrays placed by plan, where the layout's settings ask for it
if {[info exists ::env(ARRAY_PLACE)] && $::env(ARRAY_PLACE) ne ""} {
  source [file join [file dirname [info script]] arrays_place.tcl]
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
