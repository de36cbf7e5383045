# The LRU state array, the largest register array, held by a region: the central band's west part
# up to the first tag pair, with the west region's southern part (LRU_FENCE = west) or the west half
# of channel A or B (channel-a, channel-b). It is read with the address of stage 2 and written from
# stage 3, both in the west region, and left to global placement it spread over the band, both
# channels and the east strip (run compact-09). An attempt of release 1.3 that was not kept (run
# compact-10): no setting of the derivative sets it. Sourced after the grid.
source [file join [file dirname [info script]] regions.tcl]
set block [ord::get_db_block]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_top [$core yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set keepout_top [expr {max($keepout_top, [$box yMax])}]
  }
}
# the first tag macro west of the gap column bounds the band's west part
set tag_west $::col_hi(0)
foreach inst [$block getInsts] {
  if {[regexp {u_tag_w\d[./]u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    if {[$box xMin] < $tag_west} { set tag_west [$box xMin] }
  }
}
set members {}
foreach inst [$block getInsts] {
  if {[string match {u_lru.g_group*} [string map {\\ {}} [$inst getName]]]} {
    lappend members $inst
  }
}
set top_y [expr {$::row_lo(1) - $halo}]
set region [odb::dbRegion_create $block lru]
set band_box [list [expr {$::col_lo(0) - $halo}] [expr {$::row_hi(2) + $halo}] [expr {$tag_west - $halo}] [expr {$::row_lo(1) - $halo}]]
switch $::env(LRU_FENCE) {
  west {
    odb::dbBox_create $region [$core xMin] $keepout_top [expr {$::col_lo(0) - $halo}] $top_y
    odb::dbBox_create $region {*}$band_box
  }
  channel-a {
    odb::dbBox_create $region {*}$band_box
    odb::dbBox_create $region $::col_lo(0) [expr {$::row_hi(1) + $halo}] $::col_hi(0) [expr {$::row_lo(0) - $halo}]
  }
  channel-b {
    odb::dbBox_create $region {*}$band_box
    odb::dbBox_create $region $::col_lo(0) [expr {$::row_hi(3) + $halo}] $::col_hi(0) [expr {$::row_lo(2) - $halo}]
  }
}
set group [odb::dbGroup_create $region lru]
foreach inst $members { $group addInst $inst }
utl::info FLW 930 [format "lru: %d cells held in the region %s, with the band's west part to x %.2f um" \
  [llength $members] $::env(LRU_FENCE) [ord::dbu_to_microns [expr {$tag_west - $halo}]]]
