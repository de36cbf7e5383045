# The regions hold the arrays through global placement only and are removed after it
# (global_place_post.tcl): tree and repair buffers join no group, and a region that they fill
# stops legalization (run compact-12).
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] array_cones.tcl]
set block [ord::get_db_block]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set core [$block getCoreArea]
set um [ord::microns_to_dbu 1]

# tag pairs
set tag_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {u_tag_w\d[./]u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend tag_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set east_tags [lsort -integer -index 1 [lmap box $tag_boxes { if {[lindex $box 0] < $::col_lo(1)} continue; set box }]]
set west_tags [lsort -integer -index 1 [lmap box $tag_boxes { if {[lindex $box 0] > $::col_lo(1)} continue; set box }]]
set tag_east_x0 [lindex $east_tags 0 0]
set tag_east_x1 [lindex $east_tags 0 2]
set tag_west_x0 [lindex $west_tags 0 0]
set tag_west_x1 [lindex $west_tags 0 2]
set tag_strip_y0 [expr {[lindex $east_tags 0 3] + $halo}]
set tag_strip_y1 [expr {[lindex $east_tags 1 1] - $halo}]

proc area_um2 {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $::um2}]
}

# region and group
proc hold_cells {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  set rows 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set rows [expr {$rows + double($x1 - $x0) * ($y1 - $y0)}]
  }
  utl::info FLW 990 [format "arrays: %-20s %5d cells, %7.0f um2 in %7.0f um2 of region, %.1f%%" $name [llength $insts] \
    [area_um2 $insts] [expr {$rows / $::um2}] [expr {100.0 * [area_um2 $insts] / ($rows / $::um2)}]]
}

# box sizes at a density
proc rows_for {area density width} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [expr {int(ceil($area / $density * $::um2 / $width / $row_height)) * $row_height}]
}
proc width_for {area density height} {
  return [expr {int(ceil($area / $density * $::um2 / $height))}]
}

# cells that no other group holds
proc array_free_cells {name {without_queue 0}} {
  lassign [array_pattern $name] reg_pattern gate_pattern queue_pattern
  set result [array_cones $name $reg_pattern $gate_pattern $queue_pattern]
  set kind [dict get $result kind]
  set insts {}
  dict for {id inst} [dict get $result cells] {
    if {$without_queue && [dict get $kind $id] eq "queue"} { continue }
    if {[$inst getGroup] ne "NULL"} { continue }
    lappend insts $inst
  }
  return $insts
}

set places [split $::env(ARRAY_PLACE)]
set band_y0 [expr {$::row_hi(2) + $halo}]
set band_y1 [expr {$::row_lo(1) - $halo}]

# lru array
if {"lru" in $places} {
  set density $::env(LRU_DENSITY)
  set insts [array_free_cells lru]
  set need [expr {[area_um2 $insts] / $density * $::um2}]
  set mid_y0 $tag_strip_y0
  set mid_y1 $tag_strip_y1
  # one piece, east to west, as far as its area needs: the band east of the east tag pair, that
  # pair's strip, the gap column with its set-backs at the band's height, the west pair's strip
  set band_east [list [expr {$tag_east_x1 + $halo}] $band_y0 [$core xMax] $band_y1]
  set gap_band [list [expr {$tag_west_x1 + $halo}] $band_y0 [expr {$tag_east_x0 - $halo}] $band_y1]
  set candidates [list $band_east [list $tag_east_x0 $mid_y0 [expr {$tag_east_x1 + $halo}] $mid_y1] $gap_band \
    [list $tag_west_x0 $mid_y0 [expr {$tag_west_x1 + $halo}] $mid_y1]]
  set boxes {}
  set left $need
  foreach box $candidates {
    if {$left <= 0} { break }
    lassign $box x0 y0 x1 y1
    set rows [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {$rows > $left} {
      set x0 [expr {$x1 - int(ceil($left / ($y1 - $y0)))}]
      set rows [expr {double($x1 - $x0) * ($y1 - $y0)}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
    set left [expr {$left - $rows}]
  }
  if {$left > 0} {
    utl::error FLW 991 [format "arrays: the band holds the LRU array only to %.0f of %.0f um2 at %.2f" \
      [expr {($need - $left) / $::um2}] [expr {$need / $::um2}] $density]
  }
  # the gap column's soft blockage gives way to it at the band's height only
  set gap_x0 $::col_hi(0)
  set gap_x1 $::col_lo(1)
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] == $gap_x0 && [$box xMax] == $gap_x1} {
      set y0 [$box yMin]
      set y1 [$box yMax]
      odb::dbBlockage_destroy $blockage
      set south [odb::dbBlockage_create $block $gap_x0 $y0 $gap_x1 $band_y0]
      $south setSoft
      set north [odb::dbBlockage_create $block $gap_x0 $band_y1 $gap_x1 $y1]
      $north setSoft
      utl::info FLW 992 "arrays: the gap column's soft blockage ends at the band"
    }
  }
  hold_cells array_lru $boxes $insts
}

# miss table
if {"miss-table" in $places} {
  set density $::env(ARRAY_DENSITY)
  set insts [array_free_cells miss-table]
  set y0 [expr {$::row_hi(1) + $halo}]
  set y1 [expr {$::row_lo(0) - $halo}]
  set x0 [expr {$::col_lo(0) + [ord::microns_to_dbu $::env(MISS_TABLE_OFFSET)]}]
  set width [width_for [area_um2 $insts] $density [expr {$y1 - $y0}]]
  hold_cells array_miss_table [list [list $x0 $y0 [expr {$x0 + $width}] $y1]] $insts
}

# store buffer
if {"store-buffer" in $places} {
  set density $::env(ARRAY_DENSITY)
  set insts [array_free_cells store-buffer]
  set x0 [expr {[$core xMin] + [ord::microns_to_dbu $::env(ARRAY_WEST_MARGIN)]}]
  set x1 [expr {$::col_lo(0) - $halo}]
  set height [rows_for [area_um2 $insts] $density [expr {$x1 - $x0}]]
  set y0 [expr {($band_y0 + $band_y1 - $height) / 2 / $row_height * $row_height}]
  hold_cells array_store_buffer [list [list $x0 $y0 $x1 [expr {$y0 + $height}]]] $insts
}

# response queue, beside channel B's mouth on the channel's side: its inputs come from channel B
# and only the response goes out through the mouth
if {"rsp-queue" in $places} {
  set density $::env(ARRAY_DENSITY)
  set insts [array_free_cells rsp-queue]
  set y0 [expr {$::row_hi(3) + $halo}]
  set y1 [expr {$::row_lo(2) - $halo}]
  set x0 $::col_lo(0)
  set width [width_for [area_um2 $insts] $density [expr {$y1 - $y0}]]
  hold_cells array_rsp_queue [list [list $x0 $y0 [expr {$x0 + $width}] $y1]] $insts
}

# write-back buffer, less the cells that the read-data strips hold
if {"wb-buffer" in $places} {
  set density $::env(ARRAY_DENSITY)
  set insts [array_free_cells wb-buffer 1]
  set y0 [expr {$::row_hi(3) + $halo}]
  set y1 [expr {$::row_lo(2) - $halo}]
  set x0 $::col_lo(1)
  set width [width_for [area_um2 $insts] $density [expr {$y1 - $y0}]]
  hold_cells array_wb_buffer [list [list $x0 $y0 [expr {$x0 + $width}] $y1]] $insts
}

# tag capture registers beside their macro pins, as the data capture registers; the row tables
# are those of read_data_place.tcl
if {"tag-capture" in $places} {
  if {![info exists ::rows] || [llength [info procs free_at]] == 0} {
    utl::error FLW 996 "arrays: the tag capture registers need the read-data placement's row tables"
  }
  set placed 0
  set total_offset 0
  foreach inst [$block getInsts] {
    set name [clean_name $inst]
    if {![regexp {^u_pipe\.g_tag_capture\[\d\]\.capture\[\d+\]} $name] || ![[$inst getMaster] isSequential]} { continue }
    set pin NULL
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} { set pin $iterm }
    }
    if {$pin eq "NULL"} { continue }
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [[$pin getInst] getBBox]
    set down [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set row_y {}
    foreach candidate [dict keys $::rows] {
      if {$down ? ($candidate + $row_height <= [$box yMin] - $halo) : ($candidate >= [$box yMax] + $halo)} { lappend row_y $candidate }
    }
    set row_y [lsort -integer $row_y]
    if {$down} { set row_y [lreverse $row_y] }
    set done 0
    foreach y [lrange $row_y 0 11] {
      lassign [dict get $::rows $y] row_x0 row_x1 orient
      set site_width [$site getWidth]
      for {set shift 0} {$shift < 60 && !$done} {incr shift} {
        foreach sign {1 -1} {
          set x [expr {$row_x0 + round(double($pin_x - $width / 2 - $row_x0) / $site_width) * $site_width + $sign * $shift * $site_width}]
          if {[free_at $y $x [expr {$x + $width}]]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend ::taken $y [list $x [expr {$x + $width}]]
            set total_offset [expr {$total_offset + abs($x - $pin_x) + abs($y - $pin_y)}]
            set done 1
            break
          }
        }
      }
      if {$done} { break }
    }
    if {!$done} { utl::error FLW 997 "arrays: no place beside its tag macro for $name" }
    incr placed
  }
  if {$placed == 0} { utl::error FLW 998 "arrays: no tag capture register driven by a tag macro" }
  utl::info FLW 999 [format "arrays: %d tag capture registers held beside their macro pins, %.1f um from the pin on average" \
    $placed [ord::dbu_to_microns [expr {$total_offset / $placed}]]]
}
