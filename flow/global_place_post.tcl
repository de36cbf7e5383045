source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# the detailed placer takes a partial blockage as a hard one and would empty the tag strips,
# so the strips keep the density that global placement gave them and the blockages go
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
