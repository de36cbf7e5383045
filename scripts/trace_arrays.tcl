# Trace of the large register arrays: the LRU array, the store buffer, the miss table, the response
# queue and the write-back buffer. For each array, its cells by kind with their area, the registers,
# ports and macros that its boundary nets come from and go to, where its cells stand (when the
# database is placed) and which of its nets take the narrow passages (when it has route guides).
# Reads STAGE_ODB; prints lines starting with "arrays", and writes each array cell's place to
# ARRAY_CELLS_OUT where that is set.
#
# The kinds are those of flow/array_cones.tcl.
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. flow regions.tcl]
source [file join [file dirname [info script]] .. flow array_cones.tcl]
set block [ord::get_db_block]
set um2 [expr {double([ord::microns_to_dbu 1]) ** 2}]


# the narrow passages of the floorplan, as in the crossing trace
set um [ord::microns_to_dbu 1]
set die [$block getDieArea]
set keepout_top 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] && [$box yMax] > $keepout_top} {
    set keepout_top [$box yMax]
  }
}
set windows [list \
  [list channel-B-mouth [expr {$::col_lo(0) - 20 * $um}] $keepout_top $::col_lo(0) $::row_lo(2)] \
  [list east-strip-row-w1 $::col_hi(1) $::row_lo(1) [$die xMax] $::row_hi(1)] \
  [list east-strip-row-w2 $::col_hi(1) $::row_lo(2) [$die xMax] $::row_hi(2)] \
  [list gap-row-w1 $::col_hi(0) $::row_lo(1) $::col_lo(1) $::row_hi(1)] \
  [list gap-row-w2 $::col_hi(0) $::row_lo(2) $::col_lo(1) $::row_hi(2)]]

# finer areas than the regions: the band's parts west of, between and east of the tag pairs, the
# channels' halves west and east of the gap column, and the west region by height
set tag_x {}
foreach inst [$block getInsts] {
  if {[regexp {u_tag_w\d[./]u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend tag_x [$box xMin] [$box xMax]
  }
}
set tag_x [lsort -integer $tag_x]
set ::tag_west_lo [lindex $tag_x 0]
set ::tag_west_hi [lindex $tag_x 3]
set ::tag_east_lo [lindex $tag_x 4]
set ::tag_east_hi [lindex $tag_x end]
proc area_name {x y} {
  set region [region_of $x $y]
  switch $region {
    band {
      if {$x < $::tag_west_lo} { return band-west }
      if {$x < $::tag_west_hi} { return tag-strip-west }
      if {$x < $::tag_east_lo} { return band-middle }
      if {$x < $::tag_east_hi} { return tag-strip-east }
      return band-east
    }
    channel-A - channel-B { return "$region-[expr {$x < $::col_hi(0) ? "west" : "east"}]" }
    west {
      if {$y < $::row_hi(2)} { return west-south }
      if {$y < $::row_lo(1)} { return west-band }
      return west-north
    }
  }
  return $region
}
set ::area_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [expr {20 * [[$row getSite] getWidth]}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    set width [expr {min($step, [$box xMax] - $x)}]
    dict incr ::area_rows [area_name [expr {$x + $width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {$width * ([$box yMax] - [$box yMin])}]
  }
}
set ::array_cells [dict create]

set placed [expr {[llength [$block getInsts]] > 0 && [[lindex [$block getInsts] 0] isPlaced]}]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} { set guided 1; break }
}
puts "arrays: layout $::env(STAGE_ODB), placed $placed, route guides $guided"
if {$guided} {
  foreach window $windows {
    lassign $window name xlo ylo xhi yhi
    puts [format "arrays: passage %s x %.1f-%.1f y %.1f-%.1f um" $name [ord::dbu_to_microns $xlo] [ord::dbu_to_microns $xhi] \
      [ord::dbu_to_microns $ylo] [ord::dbu_to_microns $yhi]]
  }
}

set all_insts [$block getInsts]
foreach {array reg_pattern gate_pattern queue_pattern} $::array_patterns {
  set result [array_cones $array $reg_pattern $gate_pattern $queue_pattern]
  set cells [dict get $result cells]
  set kind [dict get $result kind]
  set members [dict get $result members]

  # cells and area by kind
  set by_kind [dict create]
  foreach id [dict keys $cells] { dict lappend by_kind [dict get $kind $id] [dict get $cells $id] }
  set total_area 0.0
  foreach k {registers gates queue update decode read select} {
    if {![dict exists $by_kind $k]} { continue }
    set insts [dict get $by_kind $k]
    set area [area_of $insts]
    set total_area [expr {$total_area + $area}]
    puts [format "arrays: %-12s %-9s cells %5d  area %9.0f um2" $array $k [llength $insts] $area]
  }
  puts [format "arrays: %-12s all       cells %5d  area %9.0f um2" $array [dict size $cells] $total_area]

  # boundary nets: into the array's cells from outside, and out of them to outside
  set in_nets [dict create]
  set out_nets [dict create]
  foreach id [dict keys $cells] {
    set inst [dict get $cells $id]
    foreach iterm [data_inputs $inst] {
      set net [$iterm getNet]
      set driver [driver_inst $net]
      if {$driver eq "NULL" || ![dict exists $cells [$driver getId]]} { dict set in_nets [$net getId] $net }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} { continue }
      set outside [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ni {SCD SCE} && ![dict exists $cells [[$load getInst] getId]]} {
          set outside 1
        }
      }
      if {$outside} { dict set out_nets [$net getId] $net }
    }
  }
  foreach {direction nets} [list in $in_nets out $out_nets] {
    set by_name [dict create]
    dict for {id net} $nets {
      set names [expr {$direction eq "in" ? [sources_of $net] : [sinks_of $net]}]
      foreach name $names { dict incr by_name $name }
    }
    set sorted [lsort -integer -decreasing -index 1 [lmap {key count} $by_name {list $key $count}]]
    set parts {}
    foreach item [lrange $sorted 0 11] { lappend parts "[lindex $item 0] [lindex $item 1]" }
    if {[llength $sorted] > 12} { lappend parts "and [expr {[llength $sorted] - 12}] more" }
    puts [format "arrays: %-12s %-3s nets %4d  %s" $array $direction [dict size $nets] [join $parts ", "]]
  }

  # the cells' places, one line each, for a picture (ARRAY_CELLS_OUT)
  if {$placed && [info exists ::env(ARRAY_CELLS_OUT)]} {
    if {![info exists ::cells_out]} { set ::cells_out [open $::env(ARRAY_CELLS_OUT) w] }
    dict for {id inst} $cells {
      lassign [inst_xy $inst] x y
      puts $::cells_out "$array [dict get $kind $id] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
  }

  # each clock gate against the registers that it clocks: its distance from their middle, and
  # the size of their bounding box
  if {$placed && [dict exists $by_kind gates]} {
    set distances {}
    set spans {}
    foreach gate [dict get $by_kind gates] {
      set net [[$gate findITerm GCLK] getNet]
      if {$net eq "NULL"} { continue }
      # its registers, through the tree's buffers and inverters below it
      set xs {}
      set ys {}
      set todo [list $net]
      while {[llength $todo] > 0} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set load [$iterm getInst]
          if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
            foreach out [$load getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
            }
            continue
          }
          lassign [inst_xy $load] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {$xs eq {}} { continue }
      lassign [inst_xy $gate] gx gy
      set mx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set my [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      lappend distances [ord::dbu_to_microns [expr {round(abs($gx - $mx) + abs($gy - $my))}]]
      lappend spans [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
    if {$distances ne {}} {
      set distances [lsort -real $distances]
      set spans [lsort -real $spans]
      puts [format "arrays: %-12s gates     %d gates; gate to the middle of its registers median %.0f, most %.0f um; registers' box half-perimeter median %.0f, most %.0f um" \
        $array [llength $distances] [median $distances] [lindex $distances end] [median $spans] [lindex $spans end]]
    }
  }

  # places by kind
  if {$placed} {
    foreach k {registers gates queue update decode read select} {
      if {![dict exists $by_kind $k]} { continue }
      puts [format "arrays: %-12s %-9s place %s" $array $k [place_summary [dict get $by_kind $k]]]
    }
    set insts [dict values $cells]
    set by_area [dict create]
    foreach inst $insts {
      lassign [inst_xy $inst] x y
      set master [$inst getMaster]
      dict incr by_area [area_name $x $y] [expr {[$master getWidth] * [$master getHeight]}]
      dict set ::array_cells [$inst getId] 1
    }
    set parts {}
    foreach name [lsort [dict keys $by_area]] {
      lappend parts [format "%s %.0f" $name [expr {[dict get $by_area $name] / $::um2}]]
    }
    puts [format "arrays: %-12s all       area by part, um2: %s" $array [join $parts ", "]]
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [inst_xy $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set n [llength $xs]
    set lo [expr {$n / 10}]
    set hi [expr {$n - 1 - $n / 10}]
    puts [format "arrays: %-12s all       spread, 10th to 90th percentile: x %.0f-%.0f y %.0f-%.0f um" $array \
      [ord::dbu_to_microns [lindex $xs $lo]] [ord::dbu_to_microns [lindex $xs $hi]] \
      [ord::dbu_to_microns [lindex $ys $lo]] [ord::dbu_to_microns [lindex $ys $hi]]]
  }

  # the array's nets, inside and at its boundary, with a route guide in each passage
  if {$guided} {
    set nets [dict create]
    foreach id [dict keys $cells] {
      foreach iterm [[dict get $cells $id] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getId] $net }
      }
    }
    set parts {}
    foreach window $windows {
      lassign $window name xlo ylo xhi yhi
      set count 0
      dict for {id net} $nets {
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi \
              && [[$guide getLayer] getRoutingLevel] >= 2} {
            incr count
            break
          }
        }
      }
      lappend parts "$name $count"
    }
    puts [format "arrays: %-12s passages, nets of its cells: %s" $array [join $parts ", "]]
  }
}

# each part's rows, the arrays' cells in it and the other cells
if {$placed} {
  set others [dict create]
  foreach inst $all_insts {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [dict exists $::array_cells [$inst getId]]} { continue }
    set name [$master getName]
    if {[string match *tap* $name] || [string match *fill* $name] || [string match *decap* $name]} { continue }
    lassign [inst_xy $inst] x y
    dict incr others [area_name $x $y] [expr {[$master getWidth] * [$master getHeight]}]
  }
  set array_area [dict create]
  foreach id [dict keys $::array_cells] {
    set inst [odb::dbInst_getInst $block $id]
    set master [$inst getMaster]
    lassign [inst_xy $inst] x y
    dict incr array_area [area_name $x $y] [expr {[$master getWidth] * [$master getHeight]}]
  }
  foreach name [lsort [dict keys $::area_rows]] {
    set rows [expr {[dict get $::area_rows $name] / $::um2}]
    set own [expr {[dict exists $array_area $name] ? [dict get $array_area $name] / $::um2 : 0}]
    set rest [expr {[dict exists $others $name] ? [dict get $others $name] / $::um2 : 0}]
    puts [format "arrays: part %-16s rows %8.0f um2  arrays %8.0f  others %8.0f  fill %5.1f%%" $name $rows $own $rest \
      [expr {$rows > 0 ? 100.0 * ($own + $rest) / $rows : 0}]]
  }
}
