foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# the constraints name the slow library for their driving cells, which is not loaded here
set constraints [open $::env(SDC_FILE)]
set typical [file rootname $::env(STAGE_ODB)]_typical.sdc
set copy [open $typical w]
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $constraints
close $copy
read_sdc $typical
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity $::env(ACTIVITY)
report_power

# sources at the block pins, where the chip lands its TopMetal2
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set sources [file rootname $::env(STAGE_ODB)]_$net_name.vsrc
  set file [open $sources w]
  set volts [expr {$net_name eq "VDD" ? 1.2 : 0.0}]
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set size [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
      puts $file "$x, $y, $size, $volts"
    }
  }
  close $file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file [file rootname $::env(STAGE_ODB)]_$net_name.voltage.csv
}
