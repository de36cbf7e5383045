# gatesyn tools/synth.tcl OUT_DIR; inputs come from the environment that tools/flow.mk sets
lassign $argv out_dir
set top $::env(DESIGN_TOP)

# libraries: the slow corner first, since it sets the units, then the macros
read_liberty $::env(STD_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

# cells the layout flow bars, the clock gate included
set_dont_use $::env(DONT_USE_CELLS)

# clock gates from the registers' enables, where a configuration names the gate cell
set clock_gate_cell ""
if {[info exists ::env(CLOCK_GATE_CELL)]} {
    set clock_gate_cell $::env(CLOCK_GATE_CELL)
}
if {$clock_gate_cell ne ""} {
    unset_dont_use $clock_gate_cell
    set_clock_gating -cells $clock_gate_cell
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $::env(SYNTH_THREADS)

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs $::env(DESIGN_RESETS)

set parameters {}
if {[info exists ::env(DESIGN_PARAMETERS)]} {
    foreach parameter $::env(DESIGN_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$::env(DESIGN_FILES)
# the constraints of every grade source their clock and port parts from constraints/
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(DESIGN_SDC)

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
if {$clock_gate_cell ne ""} {
    write_hints $out_dir/hints
}
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# cell counts, macros aside
set cells 0
set buffers 0
set macros 0
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cells
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
}
set counts [open $out_dir/counts.txt w]
puts $counts "instances $cells"
puts $counts "buffers $buffers"
puts $counts "instances_without_buffers [expr {$cells - $buffers}]"
puts $counts "registers $registers"
puts $counts "macros $macros"
close $counts
