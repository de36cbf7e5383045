foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_def $::env(RESULTS_DIR)/3_place.def
