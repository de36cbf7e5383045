source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# port buffers stay: timing repair would otherwise take some out again and leave ports on logic
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clk_* [$port getName]]} {
    $net setDoNotTouch 1
  }
}

# the detailed placer takes a partial blockage as a hard one and would empty the tag strips,
# so the strips keep the density that global placement gave them and the blockages go
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
