set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# taps: five per rail along the north and east edges, from the northwest corner at s/2, 3s/2, ...
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set tap_spacing [expr {($die_width + $die_height) / 5.0}]
set ::north_taps {}
set ::east_taps {}
for {set k 0} {$k < 5} {incr k} {
  set distance [expr {($k + 0.5) * $tap_spacing}]
  if {$distance <= $die_width} {
    lappend ::north_taps $distance
  } else {
    lappend ::east_taps [expr {$die_height - ($distance - $die_width)}]
  }
}

# trunk width for 8 mV along the full height, each tap feeding a fifth of 90 mW at 1.2 V through
# TopMetal1 (0.021 ohm/sq) that is drawn evenly along its length, and at most 30 um: the kit's rules
# ask for slits in TopMetal1 wider than that (Slt.c.TM1), and a tap pin is as wide as its trunk
set grid_power 0.090
if {[info exists ::env(GRID_POWER_W)]} {
  set grid_power $::env(GRID_POWER_W)
}
set tap_current [expr {$grid_power / 1.2 / 5}]
set trunk_width_max 30.0
set ::trunk_width [format %.2f [expr {min($trunk_width_max, $tap_current * 0.021 * $die_height / (2 * 0.008))}]]
set trunk_spacing 4.0
set pair_offset [expr {($::trunk_width + $trunk_spacing) / 2.0}]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

foreach tap $::north_taps {
  set vdd_x [format %.2f [expr {$tap - $pair_offset - $core_llx}]]
  set vss_x [format %.2f [expr {$tap + $pair_offset - $core_llx}]]
  add_pdn_stripe -grid core -layer TopMetal1 -width $::trunk_width -nets VDD -offset $vdd_x \
    -pitch $die_width -number_of_straps 1 -extend_to_boundary
  add_pdn_stripe -grid core -layer TopMetal1 -width $::trunk_width -nets VSS -offset $vss_x \
    -pitch $die_width -number_of_straps 1 -extend_to_boundary
}
set east_vss_x [expr {$core_urx - $core_llx - $::trunk_width}]
set east_vdd_x [expr {$east_vss_x - 2 * $pair_offset}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::trunk_width -nets VDD -offset $east_vdd_x \
  -pitch $die_width -number_of_straps 1 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $::trunk_width -nets VSS -offset $east_vss_x \
  -pitch $die_width -number_of_straps 1 -extend_to_boundary

# straps: rails are fed every 75.6 um along their length, metal5 links the straps and trunks
if {![info exists ::env(GRID_COLUMN_STRAP_PITCH)]} {
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 2.0 -starts_with POWER
} else {
  # Over the macro columns the straps stand at a wider pitch, centred on each column, and none
  # stands in the gap column, so that the stacked vias leave the channel mouths their tracks.
  set strap_pair 6.4
  set column_pitch $::env(GRID_COLUMN_STRAP_PITCH)
  set column_width 0
  set column_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getWidth] == $column_width} {
      set edge [ord::dbu_to_microns [[$inst getBBox] xMin]]
      if {$edge ni $column_edges} {
        lappend column_edges $edge
      }
    }
  }
  set column_edges [lsort -real $column_edges]
  set column_width [ord::dbu_to_microns $column_width]
  set straps {}
  for {set x [expr {$core_llx + 13.6}]} {$x + $strap_pair <= [lindex $column_edges 0]} {set x [expr {$x + 75.6}]} {
    lappend straps $x
  }
  set mouth_clearance $::env(GRID_MOUTH_CLEARANCE)
  set count [expr {int(($column_width - $strap_pair - 2 * $mouth_clearance) / $column_pitch) + 1}]
  foreach edge $column_edges {
    set first [expr {$edge + ($column_width - ($count - 1) * $column_pitch - $strap_pair) / 2.0}]
    for {set k 0} {$k < $count} {incr k} {
      lappend straps [expr {$first + $k * $column_pitch}]
    }
  }

  # one pair down the middle of the gap column feeds its rows in the channels; it has no rows
  # beside the macro rows, so there it takes no track of the crossing
  foreach west [lrange $column_edges 0 end-1] east [lrange $column_edges 1 end] {
    lappend straps [expr {($west + $column_width + $east - $strap_pair) / 2.0}]
  }

  # a strap that would meet a trunk is left out, since the trunk feeds those rails
  set trunk_spans {}
  foreach tap $::north_taps {
    lappend trunk_spans [list [expr {$tap - $pair_offset - $::trunk_width / 2.0 - $trunk_spacing}] \
      [expr {$tap + $pair_offset + $::trunk_width / 2.0 + $trunk_spacing}]]
  }
  lappend trunk_spans [list [expr {$core_urx - 2 * $::trunk_width - 2 * $trunk_spacing}] $core_urx]
  foreach x $straps {
    set clear 1
    foreach span $trunk_spans {
      if {$x + $strap_pair > [lindex $span 0] && $x < [lindex $span 1]} {
        set clear 0
      }
    }
    if {$clear} {
      add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -starts_with POWER \
        -offset [format %.2f [expr {$x - $core_llx}]] -pitch $die_width -number_of_straps 1
    }
  }
}

# metal5 straps run mid-row between the rails, so that the rail vias pass beside them
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 60.48 -offset 1.89 -spacing 1.78 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros: metal5 across their metal4 supply pins
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 30.24 -offset 7.56 -spacing 2.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
