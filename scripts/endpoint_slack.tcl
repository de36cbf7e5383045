# setup and hold slack at the named registers' D pins, on a final netlist with its SPEF,
# in the functional mode at one corner
foreach lib [split $::env(LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

foreach pattern [split $::env(REGISTERS)] {
  foreach pin [get_pins -quiet "$pattern/D"] {
    set name [get_full_name $pin]
    set setup [format %.3f [get_property $pin slack_max]]
    set hold [format %.3f [get_property $pin slack_min]]
    puts "endpoint $name setup $setup hold $hold"
  }
}
