# Where the register groups stand, and the cell area of each region against its placeable area.
# Reads STAGE_ODB; prints lines starting with "groups".
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. flow regions.tcl]
set block [ord::get_db_block]

# cell area by region, standard cells only (taps, fill and macros aside)
set area [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set name [$master getName]
  if {[string match *tap* $name] || [string match *fill* $name] || [string match *decap* $name]} { continue }
  lassign [inst_xy $inst] x y
  set region [region_of $x $y]
  dict incr area $region [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isSequential]} {
    set group [group_of [$inst getName]]
    # two levels of the hierarchy and the register's name
    set parts [split $group .]
    set key [join [lrange $parts 0 [expr {min([llength $parts], 3) - 1}]] .]
    dict lappend groups $key $inst
  }
}

# placeable area by region: rows, less placement blockages and macro halos, as the rows give it
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {20 * $site_width}]} {
    set width [expr {min(20 * $site_width, [$box xMax] - $x)}]
    dict incr row_area [region_of [expr {$x + $width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {$width * ([$box yMax] - [$box yMin])}]
  }
}
puts "groups: layout $::env(STAGE_ODB)"
set um2 [expr {double([ord::microns_to_dbu 1]) ** 2}]
foreach region [lsort [dict keys $area]] {
  set cells [expr {[dict get $area $region] / $um2}]
  set rows [expr {[dict exists $row_area $region] ? [dict get $row_area $region] / $um2 : 0}]
  puts [format "groups: region %-12s cells %9.0f um2  rows %9.0f um2  fill %s" $region $cells $rows \
    [expr {$rows > 0 ? [format %.1f%% [expr {100.0 * $cells / $rows}]] : "-"}]]
}
foreach key [lsort [dict keys $groups]] {
  set insts [dict get $groups $key]
  if {[llength $insts] < 16} { continue }
  puts [format "groups: %-40s %s" $key [place_summary $insts]]
}
