# Trace of the nets that global routing sends through the narrow passages of the floorplan:
# channel B's mouth onto the west region beside the fuse keep-out, the strip along the east edge
# beside the rows of ways 1 and 2, and the gap column beside the same rows. Each net is named by
# the registers, ports and macros that it comes from and goes to, through the logic between.
# Reads STAGE_ODB, a database with route guides; prints lines starting with "crossing".
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. flow regions.tcl]
set block [ord::get_db_block]
set limit 400

# the registers, macros and ports behind a pin, through the logic, at most $limit cells
proc cone_groups {start direction} {
  global limit
  set groups [dict create]
  set todo [list $start]
  set seen [dict create]
  while {[llength $todo] > 0 && [dict size $seen] < $limit} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {($direction eq "back") == ([$bterm getIoType] eq "INPUT")} {
        dict set groups "port [group_of [$bterm getName]]" 1
      }
    }
    foreach iterm [$net getITerms] {
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_endpoint $inst]} {
        set name [group_of [$inst getName]]
        if {[[$inst getMaster] getType] eq "BLOCK"} { set name "macro [regsub {\.u_macro$} $name {}]" }
        dict set groups $name 1
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          if {[[$other getNet] getSigType] eq "SIGNAL"} { lappend todo [$other getNet] }
        }
      }
    }
  }
  set names [lsort [dict keys $groups]]
  if {[llength $names] > 3} {
    set names [concat [lrange $names 0 2] [list "and [expr {[llength $names] - 3}] more"]]
  }
  if {[llength $todo] > 0} { lappend names "(cone cut at $limit nets)" }
  return [join $names ", "]
}

# windows in database units: {name xlo ylo xhi yhi}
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

puts "crossing: layout $::env(STAGE_ODB)"
set guided 0
set found [dict create]
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] == 0} { continue }
  incr guided
  foreach window $windows {
    lassign $window name xlo ylo xhi yhi
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi \
          && [[$guide getLayer] getRoutingLevel] >= 2} {
        dict lappend found $name $net
        break
      }
    }
  }
}
if {$guided == 0} { utl::error FLW 984 "the database has no route guides" }
foreach window $windows {
  lassign $window name xlo ylo xhi yhi
  set nets [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
  puts [format "crossing: %s, x %.1f-%.1f y %.1f-%.1f um: %d nets" $name [ord::dbu_to_microns $xlo] [ord::dbu_to_microns $xhi] \
    [ord::dbu_to_microns $ylo] [ord::dbu_to_microns $yhi] [llength $nets]]
  set kinds [dict create]
  foreach net $nets {
    set key "[cone_groups $net back] -> [cone_groups $net forward]"
    if {[$net getSigType] ne "SIGNAL"} { set key "[string tolower [$net getSigType]] net" }
    dict incr kinds $key
  }
  foreach pair [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  }
  set sorted [lsort -integer -decreasing -index 1 [lmap {key count} $kinds {list $key $count}]]
  set shown 0
  foreach item $sorted {
    lassign $item key count
    if {$shown < 25} { puts [format "crossing: %s %4d  %s" $name $count $key] }
    incr shown
  }
  if {$shown > 25} { puts "crossing: $name and [expr {$shown - 25}] more kinds" }
}
