# Port buffers at their pins. Each buffer is FIRM and dont_touch, and so is the port's net, so that no
# repair puts a cell between the port and its buffer or takes the buffer back to its logic.

# the one buffer on a signal port's net, NULL where the port has none; antenna diodes are left out
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
    return NULL
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 1 || ![string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} {
    return NULL
  }
  return [lindex $cells 0]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# row segments by their lower edge, and the spans that fixed cells take in each
proc port_sites_setup {} {
  set block [ord::get_db_block]
  set ::port_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::port_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set ::port_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::port_taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::port_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc port_site_free {y x0 x1} {
  if {![dict exists $::port_taken $y]} {
    return 1
  }
  foreach span [dict get $::port_taken $y] {
    lassign $span s0 s1
    if {$x0 < $s1 && $x1 > $s0} {
      return 0
    }
  }
  return 1
}

# the free site nearest the pin, the buffer moved there and held
proc place_at_pin {inst bterm} {
  lassign [pin_center $bterm] pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set half_row [expr {$::port_row_height / 2}]
  set rows [lsort -integer -index 0 [lmap y [dict keys $::port_rows] {list [expr {abs($y + $half_row - $pin_y)}] $y}]]
  set best {}
  foreach entry $rows {
    lassign $entry row_distance y
    if {$best ne {} && $row_distance >= [lindex $best 0]} {
      break
    }
    foreach segment [dict get $::port_rows $y] {
      lassign $segment x_low x_high orient site_width
      set x_ideal [expr {$pin_x - $width / 2}]
      set x_ideal [expr {min(max($x_ideal, $x_low), $x_high - $width)}]
      set start [expr {$x_low + round(double($x_ideal - $x_low) / $site_width) * $site_width}]
      for {set shift 0} {$shift < 400} {incr shift} {
        set found {}
        foreach x [list [expr {$start + $shift * $site_width}] [expr {$start - $shift * $site_width}]] {
          if {$x >= $x_low && $x + $width <= $x_high && [port_site_free $y $x [expr {$x + $width}]]} {
            set found $x
            break
          }
        }
        if {$found ne {}} {
          set cost [expr {$row_distance + abs($found + $width / 2 - $pin_x)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $found $y $orient]
          }
          break
        }
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 936 "no free site for the buffer of port [$bterm getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  dict lappend ::port_taken $y [list $x [expr {$x + $width}]]
}

# the farthest port buffer from its pin, and the ports without a buffer of their own
proc report_port_buffers {stage} {
  set block [ord::get_db_block]
  set count 0
  set missing {}
  set farthest 0
  set farthest_port ""
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]] \
        || [llength [$net getITerms]] == 0} {
      continue
    }
    set inst [port_buffer $bterm]
    if {$inst eq "NULL"} {
      lappend missing [$bterm getName]
      continue
    }
    lassign [pin_center $bterm] pin_x pin_y
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_port [$bterm getName]
    }
    incr count
  }
  utl::info FLW 937 [format "%s: %d port buffers at their pins, the farthest %.1f um from its pin (%s)" \
    $stage $count [ord::dbu_to_microns $farthest] $farthest_port]
  if {[llength $missing] > 0} {
    utl::warn FLW 938 "$stage: [llength $missing] ports without a buffer of their own, such as [lindex $missing 0]"
  }
}
