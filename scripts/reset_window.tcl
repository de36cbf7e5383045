# Reach of the register domain's reset, asserted at any moment, into the data pins of the registers.
# Times the netlist with the timer's preset and clear arcs on, so that a path from rst_cfg_n runs
# through the asynchronous reset of the synchronizer that releases it and of every register that
# this reset clears, and on through logic to the data pins of the next registers. The functional
# mode's constants hold the scan and reset bypasses off.
#
# A register that such a path ends at can change inside the setup and hold window of its clock edge
# when rst_cfg_n is asserted there. None may be a clk_core register, nor a register that the core
# samples: the command, the WAY_DISABLE pulse and the register domain's copy of the mask
# (CORE_SAMPLED, regular expressions on instance names without escapes). The register domain's own
# view of the reset, the flop that VIEW matches, must be reached directly, and some path must pass through a clear pin, or the
# search itself is in doubt and the check fails.
#
# Reads NETLIST, LIBS, TOP, CORE_SAMPLED, VIEW; prints a "reached:" line for each data pin reached,
# lines that start with "reset-window:", and ends with "reset-window: PASS" or "reset-window: FAIL".

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_cfg -period 15.036 [get_ports clk_cfg]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
set sta_preset_clear_arcs_enabled 1

set failed 0
set ends [find_timing_paths -from [get_ports rst_cfg_n] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set data 0
set through_clear 0
set view_reached 0
set counts [dict create]
foreach end $ends {
  set pin [string map {\\ {}} [get_full_name [$end pin]]]
  set inst [file dirname $pin]
  set pin_name [file tail $pin]
  set clock [get_name [$end target_clk]]
  set via_clear 0
  foreach point [[$end path] pins] {
    if {[regexp {/(RESET_B|SET_B|CLR|RST)$} [get_full_name $point]]} {
      set via_clear 1
    }
  }
  if {$via_clear} {
    incr through_clear
  }
  if {$pin_name ne "D"} {
    continue
  }
  incr data
  if {[regexp $::env(VIEW) $inst]} {
    set view_reached 1
  }
  set kind "$clock [expr {$via_clear ? {through a clear} : {direct}}]"
  puts "reached: $inst ($kind)"
  dict incr counts $kind
  if {$clock eq "clk_core"} {
    puts "reset-window: FAIL clk_core register $inst reached ($kind)"
    set failed 1
  }
  foreach pattern [split $::env(CORE_SAMPLED)] {
    if {$pattern eq ""} {
      continue
    }
    if {[regexp $pattern $inst]} {
      puts "reset-window: FAIL register $inst, which the core samples, reached ($kind)"
      set failed 1
    }
  }
}
dict for {kind count} $counts {
  puts "reset-window: $count data pins reached, $kind"
}
puts "reset-window: [llength $ends] endpoints from rst_cfg_n, $data of them data pins, $through_clear through a clear pin"
if {!$view_reached} {
  puts "reset-window: FAIL the register domain's view of its reset ($::env(VIEW)) not reached"
  set failed 1
}
if {$through_clear == 0} {
  puts "reset-window: FAIL no path through a clear pin, so the search did not follow the reset"
  set failed 1
}
puts "reset-window: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
