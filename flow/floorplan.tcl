set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [$site getWidth]
set row_height [$site getHeight]

set die [$block getDieArea]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

proc snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  if {$direction eq "down"} {
    return [expr {$origin + int(floor($steps + 1e-9)) * $step}]
  }
  return [expr {$origin + int(ceil($steps - 1e-9)) * $step}]
}

# macros by name
set data_macros [dict create]
set tag_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_data_w(\d)_b(\d)[./]u_macro$} $name -> way bank]} {
    dict set data_macros $way $bank $inst
  } elseif {[regexp {u_tag_w(\d)[./]u_macro$} $name -> way]} {
    dict set tag_macros $way $inst
  } else {
    utl::error FLW 901 "macro $name has no place in the floorplan"
  }
}
if {[dict size $data_macros] != 4 || [dict size $tag_macros] != 4} {
  utl::error FLW 902 "expected 8 data and 4 tag macros"
}

set data_master [[dict get $data_macros 0 0] getMaster]
set tag_master [[dict get $tag_macros 0] getMaster]
set data_width [$data_master getWidth]
set data_height [$data_master getHeight]
set tag_width [$tag_master getWidth]
set tag_height [$tag_master getHeight]

# the pin edge of each master, from its signal pins
proc pins_at_bottom {master} {
  set sum 0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [expr {$sum / $count < [$master getHeight] / 2}]
}

proc facing {master direction} {
  set bottom [pins_at_bottom $master]
  if {($direction eq "down") == $bottom} {
    return R0
  }
  return MX
}

# rows north to south, the spare height shared among channel A, the central band and channel B,
# 220:400:220 unless the layout's settings give the shares
set shares {220 400 220}
if {[info exists ::env(CHANNEL_SHARES)]} {
  set shares $::env(CHANNEL_SHARES)
}
lassign $shares channel_a_share band_share channel_b_share
set spare [expr {$core_ury - $core_lly - 4 * $data_height}]
set channel_a [expr {$spare * $channel_a_share / ($channel_a_share + $band_share + $channel_b_share)}]
set channel_b [expr {$spare * $channel_b_share / ($channel_a_share + $band_share + $channel_b_share)}]

set way_y(0) [snap [expr {$core_ury - $data_height}] $core_lly $row_height down]
set way_y(1) [snap [expr {$way_y(0) - $channel_a - $data_height}] $core_lly $row_height down]
set way_y(3) $core_lly
set way_y(2) [snap [expr {$core_lly + $data_height + $channel_b}] $core_lly $row_height up]
set way_pins(0) down
set way_pins(1) up
set way_pins(2) down
set way_pins(3) up

# columns, east flush with the core edge unless the layout's settings leave a strip beside it
set gap_column [ord::microns_to_dbu 200]
set east_strip 0
if {[info exists ::env(EAST_STRIP)]} {
  set east_strip [ord::microns_to_dbu $::env(EAST_STRIP)]
}
set bank_x(1) [snap [expr {$core_urx - $east_strip - $data_width}] $core_llx $site_width down]
set bank_x(0) [snap [expr {$bank_x(1) - $gap_column - $data_width}] $core_llx $site_width down]

foreach way {0 1 2 3} {
  foreach bank {0 1} {
    set inst [dict get $data_macros $way $bank]
    $inst setOrient [facing $data_master $way_pins($way)]
    $inst setLocation $bank_x($bank) $way_y($way)
    $inst setPlacementStatus FIRM
  }
}

# tags as facing pairs beside the gap column, 40 um back from it, so that a strip's wires leave
# it across the whole height of the band rather than only between the two tags
set band_top $way_y(1)
set band_bottom [expr {$way_y(2) + $data_height}]
set tag_setback [ord::microns_to_dbu 40]
set tag_x(0) [snap [expr {$bank_x(0) + $data_width - $tag_width - $tag_setback}] $core_llx $site_width down]
set tag_x(1) $tag_x(0)
set tag_x(2) [snap [expr {$bank_x(1) + $tag_setback}] $core_llx $site_width up]
set tag_x(3) $tag_x(2)
# TAG_ROW_CLEARANCE keeps the tags that far from the data rows: the kit's wells inside the two macros
# need 1.8 um of p-well between them, which a snap to the rows can leave short
set tag_clearance 0
if {[info exists ::env(TAG_ROW_CLEARANCE)]} {
  set tag_clearance [ord::microns_to_dbu $::env(TAG_ROW_CLEARANCE)]
}
set tag_y(0) [snap [expr {$band_top - $tag_height - $tag_clearance}] $core_lly $row_height down]
set tag_y(2) $tag_y(0)
set tag_y(1) [snap [expr {$band_bottom + $tag_clearance}] $core_lly $row_height up]
set tag_y(3) $tag_y(1)
foreach way {0 1 2 3} {
  set inst [dict get $tag_macros $way]
  set direction [expr {$way % 2 == 0 ? "down" : "up"}]
  $inst setOrient [facing $tag_master $direction]
  $inst setLocation $tag_x($way) $tag_y($way)
  $inst setPlacementStatus FIRM
}

# fuse keep-out, 0.15 W x 0.2 H unless its size is given
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set fuse_width [expr {round(0.15 * $die_width)}]
set fuse_height [expr {round(0.2 * $die_height)}]
if {[info exists ::env(FUSE_KEEPOUT)]} {
  set fuse_width [ord::microns_to_dbu [lindex $::env(FUSE_KEEPOUT) 0]]
  set fuse_height [ord::microns_to_dbu [lindex $::env(FUSE_KEEPOUT) 1]]
}
set fuse_urx [snap [expr {[$die xMin] + $fuse_width}] $core_llx $site_width up]
# the keep-out ends a rail width and a spacing short of a row edge, so that the rail along that edge stays whole
set rail_clearance [ord::microns_to_dbu 0.6]
set fuse_ury [expr {[snap [expr {[$die yMin] + $fuse_height + $rail_clearance}] $core_lly $row_height up] - $rail_clearance}]
set fuse_llx [$die xMin]
set fuse_lly [$die yMin]
create_blockage -region [list [ord::dbu_to_microns $fuse_llx] [ord::dbu_to_microns $fuse_lly] \
  [ord::dbu_to_microns $fuse_urx] [ord::dbu_to_microns $fuse_ury]]

set top_layer [$tech findLayer TopMetal1]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    continue
  }
  odb::dbObstruction_create $block $layer $fuse_llx $fuse_lly $fuse_urx $fuse_ury
}

# gap column kept free of logic over the full height for the north-south wiring past the macro rows;
# a soft blockage, so that repair can still put buffers on those long wires
set gap_llx [expr {$bank_x(0) + $data_width}]
set gap_urx $bank_x(1)
create_blockage -soft -region [list [ord::dbu_to_microns $gap_llx] [ord::dbu_to_microns $core_lly] \
  [ord::dbu_to_microns $gap_urx] [ord::dbu_to_microns $core_ury]]

# tag strips held to 45 % at global placement, so that their local density stays within 60 %
# and only capture, compare and parity settle there
set strip_max_density 45
foreach {north south} {0 1 2 3} {
  set strip_llx [dict get [list 0 $tag_x(0) 2 $tag_x(2)] $north]
  create_blockage -max_density $strip_max_density -region [list \
    [ord::dbu_to_microns $strip_llx] [ord::dbu_to_microns [expr {$tag_y($south) + $tag_height}]] \
    [ord::dbu_to_microns [expr {$strip_llx + $tag_width}]] [ord::dbu_to_microns $tag_y($north)]]
}

source [file join [file dirname [info script]] pins.tcl]
