foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# macros, cells and the supply grid; signal wires, fill and the lower layers would cover them at this size
set hidden {}
foreach control {Nets/Signal Nets/Clock Nets/Reset {Instances/Physical/Fill cell} \
    Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1 \
    Layers/TopVia2 Layers/TopMetal2 Misc/Instances/Names Misc/Instances/Pins} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE)
