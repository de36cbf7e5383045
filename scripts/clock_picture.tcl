# Picture of a layout's clock tree: the clock nets' wires and the tree's buffers, inverters and clock
# gates highlighted over the macros. Reads TECH_LEF, SC_LEF, ADDITIONAL_LEFS and STAGE_DEF; writes PICTURE.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset {Instances/Physical/Fill cell} \
    {Instances/StdCells/Sequential} {Instances/StdCells/Combinational} Layers/Metal1 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1 Layers/TopVia2 \
    Layers/TopMetal1 Layers/TopMetal2 Misc/Instances/Names Misc/Instances/Pins} {
  lappend hidden -display_option [list $control false]
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match {sg13g2_*lgcp*} $master]} {
    gui::highlight_inst [$inst getName] 0
    incr cells
  }
}
puts "clock picture: $cells tree cells highlighted"
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE)
