read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] fastroute.tcl]
set stem [file rootname $::env(STAGE_ODB)]
global_route -allow_congestion -verbose -congestion_report_file ${stem}_congestion.rpt -guide_file $stem.guide

# north-south wires through the gap column, counted at the middle of each macro row
set block [ord::get_db_block]
set rows {}
set west_columns {}
set east_columns {}
foreach inst [$block getInsts] {
  if {[regexp {u_data_w(\d)_b(\d)} [$inst getName] -> way bank]} {
    set box [$inst getBBox]
    dict set rows $way [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend [expr {$bank == 0 ? "west_columns" : "east_columns"}] [expr {$bank == 0 ? [$box xMax] : [$box xMin]}]
  }
}
set gap_west [tcl::mathfunc::max {*}$west_columns]
set gap_east [tcl::mathfunc::min {*}$east_columns]
set tracks [expr {int(($gap_east - $gap_west) / [[[[ord::get_db] getTech] findLayer Metal2] getPitch])}]

set crossings [dict create]
set guides [open $stem.guide]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5 || [lindex $line 4] ni {Metal2 Metal4}} {
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  if {$x2 <= $gap_west || $x1 >= $gap_east} {
    continue
  }
  dict for {way y} $rows {
    if {$y1 < $y && $y2 > $y} {
      dict incr crossings "$way $layer"
    }
  }
}
close $guides
dict for {way y} $rows {
  set metal2 [expr {[dict exists $crossings "$way Metal2"] ? [dict get $crossings "$way Metal2"] : 0}]
  set metal4 [expr {[dict exists $crossings "$way Metal4"] ? [dict get $crossings "$way Metal4"] : 0}]
  utl::info FLW 951 "gap column beside way $way: $metal2 wires on Metal2 and $metal4 on Metal4, $tracks tracks a layer"
}
