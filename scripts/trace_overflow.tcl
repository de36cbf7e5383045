# Global-route overflow by region of the floorplan, from the router's congestion report.
# Reads STAGE_ODB and CONGESTION_REPORT; prints lines starting with "overflow".
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. flow regions.tcl]
set file [open $::env(CONGESTION_REPORT)]
set sums [dict create]
set total 0
set edges 0
set kind ""
set amount ""
while {[gets $file line] >= 0} {
  if {[regexp {violation type: (\S+) congestion} $line -> kind]} {
    continue
  }
  if {[regexp {congestion:(\d+)} $line -> amount]} {
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$kind eq "" || $amount eq ""} {
      utl::error FLW 988 "unparsed congestion entry before: $line"
    }
    set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
    set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
    set region [region_of $x $y]
    # the mouths onto the west region: the channels' first 40 um east of the west column's edge and
    # the west region's last 40 um before it
    if {abs($x - $::col_lo(0)) < [ord::microns_to_dbu 40] && [string match channel-* [region_of [expr {$::col_lo(0) + 1}] $y]]} {
      set region "[region_of [expr {$::col_lo(0) + 1}] $y]-west-mouth"
    }
    dict incr sums "$region [string tolower $kind]" $amount
    incr total $amount
    incr edges
    set kind ""
    set amount ""
  }
}
close $file
puts "overflow: $total tracks on $edges gcell edges in $::env(CONGESTION_REPORT)"
foreach key [lsort [dict keys $sums]] {
  puts [format "overflow: %-36s %5d" $key [dict get $sums $key]]
}
