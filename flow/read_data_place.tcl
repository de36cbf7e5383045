# Read-data placement by way: each data capture register stands beside the output pin of its
# macro, in the channel that the macro's pins face, and is held there through global placement.
# Global placement then draws to it the logic that only its way's data reaches (the way select,
# the write-back select and the memory-test compare of that way), while the logic that both pairs
# of ways reach stays free, so that only selected data crosses the central band. The registers are
# released after global placement, for legalizing, the tree and repair. Sourced after the grid,
# when the taps stand, where the layout's settings ask for it.
source [file join [file dirname [info script]] regions.tcl]
set block [ord::get_db_block]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# rows by their lower edge, and the spans that fixed cells (taps) take in each
set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
  if {![dict exists $::rows $y]} { return 0 }
  lassign [dict get $::rows $y] row_x0 row_x1
  if {$x0 < $row_x0 || $x1 > $row_x1} { return 0 }
  if {![dict exists $::taken $y]} { return 1 }
  foreach span [dict get $::taken $y] {
    lassign $span s0 s1
    if {$x0 < $s1 && $x1 > $s0} { return 0 }
  }
  return 1
}

# capture registers by macro, each with the place of the macro pin that drives it
set by_macro [dict create]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_pipe\.g_data_capture\[(\d)\]\.capture\[\d+\]} $name -> macro]} {
    continue
  }
  set d [$inst findITerm D]
  set pin NULL
  foreach iterm [[$d getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL"} {
    utl::error FLW 924 "capture register $name is not driven by a macro pin"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  dict lappend by_macro [[$pin getInst] getName] [list $inst $pin_x $pin_y]
  incr count
}
if {$count != 512} {
  utl::error FLW 925 "found $count data capture registers, expected 512"
}

# per macro, registers in pin order, each in the nearest free row beyond the halo on the pin side,
# as close to its pin's x as the row allows
set placed 0
set total_offset 0
foreach macro_name [dict keys $by_macro] {
  set macro [$block findInst $macro_name]
  set box [$macro getBBox]
  set entries [lsort -integer -index 1 [dict get $by_macro $macro_name]]
  set pins_down [expr {[lindex $entries 0 2] < ([$box yMin] + [$box yMax]) / 2}]
  foreach entry $entries {
    lassign $entry inst pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set x_ideal [expr {$pin_x - $width / 2}]
    set done 0
    for {set level 0} {$level < 12 && !$done} {incr level} {
      # the row grid: rows whose lower edge is at or beyond the halo edge
      set row_y {}
      foreach candidate [dict keys $::rows] {
        if {$pins_down ? ($candidate + $row_height <= [$box yMin] - $halo) : ($candidate >= [$box yMax] + $halo)} {
          lappend row_y $candidate
        }
      }
      set row_y [lsort -integer $row_y]
      if {$pins_down} { set row_y [lreverse $row_y] }
      if {$level >= [llength $row_y]} { break }
      set y [lindex $row_y $level]
      lassign [dict get $::rows $y] row_x0 row_x1 orient
      for {set shift 0} {$shift < 40 && !$done} {incr shift} {
        foreach sign {1 -1} {
          set x [expr {$row_x0 + round(double($x_ideal - $row_x0) / $site_width) * $site_width + $sign * $shift * $site_width}]
          if {[free_at $y $x [expr {$x + $width}]]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend ::taken $y [list $x [expr {$x + $width}]]
            set total_offset [expr {$total_offset + abs($x - $x_ideal) + abs($y - $pin_y)}]
            set done 1
            break
          }
        }
      }
    }
    if {!$done} {
      utl::error FLW 926 "no place beside $macro_name for [$inst getName]"
    }
    incr placed
  }
}
utl::info FLW 927 [format "read-data: %d capture registers held beside their macro pins, %.1f um from the pin on average" \
  $placed [ord::dbu_to_microns [expr {$total_offset / $placed}]]]

# With READ_DATA_AT_PINS = fence, the logic that only one pair of ways reaches is also kept on
# that pair's side: a group for each pair in a region of strips along its four macros' pin edges,
# sized for the group at the placement density. Only logic that both pairs reach stays free.
if {$::env(READ_DATA_AT_PINS) eq "fence"} {
  set reach [dict create]
  set handles [dict create]
  foreach macro_name [dict keys $by_macro] {
    regexp {u_data_w(\d)_b\d} $macro_name -> way
    set pair [expr {$way <= 1 ? "north" : "south"}]
    foreach entry [dict get $by_macro $macro_name] {
      set todo {}
      foreach iterm [real_loads [output_net [lindex $entry 0]]] { lappend todo [$iterm getInst] }
      set seen [dict create]
      while {[llength $todo] > 0} {
        set todo [lassign $todo load]
        if {[dict exists $seen [$load getId]] || [is_endpoint $load]} { continue }
        dict set seen [$load getId] 1
        dict set reach [$load getId] $pair 1
        dict set handles [$load getId] $load
        set out [output_net $load]
        if {$out eq "NULL"} { continue }
        foreach iterm [real_loads $out] { lappend todo [$iterm getInst] }
      }
    }
  }
  set members [dict create north {} south {}]
  foreach id [dict keys $reach] {
    set pairs [dict keys [dict get $reach $id]]
    if {[llength $pairs] == 1} {
      dict lappend members [lindex $pairs 0] [dict get $handles $id]
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_mbist\.mismatch_data\[(\d)\]} $name -> macro] \
        || [regexp {^u_pipe\.g_data_capture\[(\d)\]\.u_gate\.u_cell} $name -> macro]} {
      dict lappend members [expr {$macro / 2 <= 1 ? "north" : "south"}] $inst
    }
  }
  set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.6}]
  foreach pair {north south} {
    set area 0.0
    foreach inst [dict get $members $pair] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    # the capture registers are in the group too, and already stand in the strips
    set macros [lsearch -all -inline -regexp [dict keys $by_macro] [expr {$pair eq "north" ? {u_data_w[01]_} : {u_data_w[23]_}}]]
    set length 0
    foreach macro_name $macros {
      foreach entry [dict get $by_macro $macro_name] {
        set master [[lindex $entry 0] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
      set box [[$block findInst $macro_name] getBBox]
      set length [expr {$length + [$box xMax] - [$box xMin]}]
    }
    set rows_needed [expr {int(ceil($area / $density / $length / $row_height))}]
    set region [odb::dbRegion_create $block read_data_$pair]
    foreach macro_name $macros {
      set box [[$block findInst $macro_name] getBBox]
      set down [expr {[lindex [dict get $by_macro $macro_name] 0 2] < ([$box yMin] + [$box yMax]) / 2}]
      if {$down} {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $rows_needed * $row_height}]
      } else {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $rows_needed * $row_height}]
      }
      odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    }
    set group [odb::dbGroup_create $region read_data_$pair]
    foreach inst [dict get $members $pair] {
      $group addInst $inst
    }
    foreach macro_name $macros {
      foreach entry [dict get $by_macro $macro_name] {
        $group addInst [lindex $entry 0]
      }
    }
    utl::info FLW 929 [format "read-data: %s group of %d cells and %d capture registers, %.0f um2, in strips of %d rows along %d macros" \
      $pair [llength [dict get $members $pair]] [expr {[llength $macros] * 64}] \
      [expr {$area / [ord::microns_to_dbu 1] ** 2}] $rows_needed [llength $macros]]
  }
}
