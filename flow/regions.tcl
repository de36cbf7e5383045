# Regions of the floorplan, found from the placed macros: the west region, the two macro columns
# with the gap column between them, the strip east of the east column, and by height the macro
# rows of ways 0 to 3, channel A, the central band and channel B. Sourced by the trace reports.
set ::region_block [ord::get_db_block]

proc region_setup {} {
  set block $::region_block
  foreach inst [$block getInsts] {
    if {[regexp {u_data_w(\d)_b(\d)[./]u_macro$} [$inst getName] -> way bank]} {
      set box [$inst getBBox]
      set ::row_lo($way) [$box yMin]
      set ::row_hi($way) [$box yMax]
      if {![info exists ::col_lo($bank)] || [$box xMin] < $::col_lo($bank)} { set ::col_lo($bank) [$box xMin] }
      if {![info exists ::col_hi($bank)] || [$box xMax] > $::col_hi($bank)} { set ::col_hi($bank) [$box xMax] }
    }
  }
  foreach key {0 1 2 3} {
    if {![info exists ::row_lo($key)]} { utl::error FLW 981 "no data macro of way $key" }
  }
}
region_setup

# region name of a point in database units
proc region_of {x y} {
  if {$x < $::col_lo(0)} { return west }
  if {$x > $::col_hi(1)} { return east-strip }
  if {$x > $::col_hi(0) && $x < $::col_lo(1)} { return gap }
  if {$y >= $::row_hi(0)} { return north-edge }
  if {$y >= $::row_lo(0)} { return row-w0 }
  if {$y >= $::row_hi(1)} { return channel-A }
  if {$y >= $::row_lo(1)} { return row-w1 }
  if {$y >= $::row_hi(2)} { return band }
  if {$y >= $::row_lo(2)} { return row-w2 }
  if {$y >= $::row_hi(3)} { return channel-B }
  if {$y >= $::row_lo(3)} { return row-w3 }
  return south-edge
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} { return 0 }
  return [lindex $sorted [expr {$count / 2}]]
}

# "N: region n, region n ..., median (x, y) um" of a list of instances
proc place_summary {insts} {
  set counts [dict create]
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    dict incr counts [region_of $x $y]
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set parts {}
  foreach region [lsort [dict keys $counts]] {
    lappend parts "$region [dict get $counts $region]"
  }
  return [format "%4d  median (%.0f, %.0f) um  %s" [llength $insts] [median $xs] [median $ys] [join $parts ", "]]
}

# a cell that passes its input on unchanged: buffers and delay cells, which repair and hold fixing add
proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

# register group of an instance name: indices and the synthesis suffix dropped
proc group_of {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

# the input pins that a net reaches through buffers, scan inputs left out
proc real_loads {net} {
  set loads {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getId]]} { continue }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
        continue
      }
      if {[[$iterm getMTerm] getName] in {SCD SCE}} { continue }
      lappend loads $iterm
    }
  }
  return $loads
}

# the output net of a cell with one output, or NULL
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
