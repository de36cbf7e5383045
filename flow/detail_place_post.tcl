# clock gates locked through the tree, which otherwise moves them toward its branch points (run
# compact-16: an LRU gate 638 um from its registers); tried in run compact-17 and not kept, since
# setup then missed on the LRU read, so no setting of the layouts sets it
if {[info exists ::env(CLOCK_GATES_LOCKED)] && $::env(CLOCK_GATES_LOCKED)} {
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  utl::info FLW 932 "$locked clock gates locked in place for the tree"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_def $::env(RESULTS_DIR)/3_place.def
