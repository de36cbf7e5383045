# Trace of a clock tree from its port to its sinks: the levels of buffers, inverters and clock
# gates on each sink's path, the cells at each level, the chains of single-load buffers that
# balance the branches, and each clock gate with the spread of its registers. Reads STAGE_ODB,
# LIB_FILES, STAGE_SDC and STAGE_SPEF for the arrivals; prints lines starting with "clock-tree".
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source [file join [file dirname [info script]] .. flow regions.tcl]
# a named parasitics file that is missing stops the trace; with none named, placement estimates
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  if {![file readable $::env(STAGE_SPEF)]} { utl::error FLW 985 "cannot read $::env(STAGE_SPEF)" }
  read_spef $::env(STAGE_SPEF)
  puts "clock-tree: parasitics $::env(STAGE_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "clock-tree: parasitics estimated from placement"
}
set block [ord::get_db_block]
set clocks [expr {[info exists ::env(TRACE_CLOCKS)] ? $::env(TRACE_CLOCKS) : "clk_core clk_cfg"}]

proc tree_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_*lgcp*} $master]} { return gate }
  if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} { return buffer }
  return sink
}

proc arrival {iterm} {
  set pin [get_pins -quiet [$iterm getName /]]
  if {$pin eq ""} { return 0.0 }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return 0.0 }
  return $value
}

foreach clock_name $clocks {
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL"} { utl::error FLW 986 "no port $clock_name" }
  lassign [$port getFirstPinLocation] found port_x port_y
  # walk: a list of {net level gate}
  set todo [list [list [$port getNet] 0 root]]
  set sink_levels {}
  set level_cells [dict create]
  set level_chain [dict create]
  set gates [dict create]
  set sinks_by_gate [dict create]
  set levels_by_gate [dict create]
  set buffers 0
  set chains 0
  set dummies 0
  set first_xy {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net level gate
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || ![$iterm isOutputSignal]} {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set kind [tree_kind $inst]
      if {$kind eq "sink"} {
        lappend sink_levels $level
        dict lappend sinks_by_gate $gate $inst
        dict lappend levels_by_gate $gate $level
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL" || [llength [$out getITerms]] < 2} {
        # a load cell that balances capacitance and drives nothing
        incr dummies
        continue
      }
      set next [expr {$level + 1}]
      dict incr level_cells $next
      if {$kind eq "gate"} {
        dict set gates [$inst getName] [list $inst $next [arrival $iterm]]
        lappend todo [list $out $next [$inst getName]]
        continue
      }
      incr buffers
      if {$level == 0 && $first_xy eq ""} { set first_xy [inst_xy $inst] }
      # a chain link: a buffer that is the only load of its input net and drives one buffer
      set out_loads [lmap other [$out getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
      if {[llength $loads] == 1 && [llength $out_loads] == 1 && [tree_kind [[lindex $out_loads 0] getInst]] ne "sink"} {
        incr chains
        dict incr level_chain $next
      }
      lappend todo [list $out $next $gate]
    }
  }
  if {[llength $sink_levels] == 0} { utl::error FLW 987 "clock $clock_name reaches no sink" }
  set mean [expr {double([tcl::mathop::+ {*}$sink_levels]) / [llength $sink_levels]}]
  puts [format "clock-tree: %s port at (%.1f, %.1f) um, sinks %d, levels least %d most %d mean %.1f, buffers and inverters %d, of them in single-load chains %d, clock gates %d, load cells %d" \
    $clock_name [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y] [llength $sink_levels] \
    [tcl::mathfunc::min {*}$sink_levels] [tcl::mathfunc::max {*}$sink_levels] $mean $buffers $chains [dict size $gates] $dummies]
  set parts {}
  foreach level [lsort -integer [dict keys $level_cells]] {
    set chain [expr {[dict exists $level_chain $level] ? [dict get $level_chain $level] : 0}]
    lappend parts "$level:[dict get $level_cells $level]/$chain"
  }
  puts "clock-tree: $clock_name cells by level (level:cells/chain links) [join $parts { }]"
  # histogram of sink levels
  set histogram [dict create]
  foreach level $sink_levels { dict incr histogram $level }
  set parts {}
  foreach level [lsort -integer [dict keys $histogram]] { lappend parts "$level:[dict get $histogram $level]" }
  puts "clock-tree: $clock_name sinks by level [join $parts { }]"
  # the free sinks, and each clock gate's sinks, grouped by the gate's register group
  set free_levels [expr {[dict exists $levels_by_gate root] ? [dict get $levels_by_gate root] : {}}]
  if {$free_levels ne {}} {
    puts [format "clock-tree: %s ungated sinks %d, levels %d to %d" $clock_name [llength $free_levels] \
      [tcl::mathfunc::min {*}$free_levels] [tcl::mathfunc::max {*}$free_levels]]
  }
  set by_group [dict create]
  foreach name [dict keys $gates] {
    dict lappend by_group [group_of $name] $name
  }
  foreach group [lsort [dict keys $by_group]] {
    set worst_spread 0
    set worst {}
    set depths {}
    set counts {}
    set gate_levels {}
    set arrivals {}
    foreach name [dict get $by_group $group] {
      lassign [dict get $gates $name] inst gate_level gate_arrival
      set sinks [expr {[dict exists $sinks_by_gate $name] ? [dict get $sinks_by_gate $name] : {}}]
      if {$sinks eq {}} { continue }
      set xs {}
      set ys {}
      foreach sink $sinks {
        lassign [inst_xy $sink] x y
        lappend xs $x
        lappend ys $y
      }
      set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      lassign [inst_xy $inst] gx gy
      set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      lappend depths {*}[dict get $levels_by_gate $name]
      lappend counts [llength $sinks]
      lappend gate_levels $gate_level
      lappend arrivals $gate_arrival
      if {$spread >= $worst_spread} {
        set worst_spread $spread
        set worst [format "widest %s: %d sinks over %.0f x %.0f um, gate at (%.0f, %.0f) um %.0f um from their centre" \
          [string map {\\ {}} $name] [llength $sinks] \
          [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
          [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
          [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] [ord::dbu_to_microns [expr {abs($gx - $cx) + abs($gy - $cy)}]]]
      }
    }
    if {$depths eq {}} { continue }
    puts [format "clock-tree: %s gates %-34s %3d gates, %4d sinks, gate level %d to %d, gate clock arrival %.3f to %.3f ns, sink levels %d to %d; %s" \
      $clock_name $group [llength $counts] [tcl::mathop::+ {*}$counts] [tcl::mathfunc::min {*}$gate_levels] [tcl::mathfunc::max {*}$gate_levels] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $worst]
  }
  if {$first_xy ne ""} {
    lassign $first_xy fx fy
    puts [format "clock-tree: %s first buffer at (%.1f, %.1f) um, %s" $clock_name [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy] [region_of $fx $fy]]
  }
}
