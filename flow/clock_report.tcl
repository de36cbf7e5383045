foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# a named parasitics file that is missing stops the report, so that no estimate passes for it
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  if {![file readable $::env(STAGE_SPEF)]} {
    utl::error FLW 971 "cannot read $::env(STAGE_SPEF)"
  }
  read_spef $::env(STAGE_SPEF)
  puts "parasitics: $::env(STAGE_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# insertion delay at every register and macro clock pin, by clock
set arrivals [dict create]
foreach clock_name {clk_core clk_cfg} {
  set times {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  if {$times eq {}} {
    utl::error FLW 972 "clock $clock_name reaches no register"
  }
  set count [llength $times]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$times]] / $count}]
  dict set arrivals $clock_name [list $earliest $mean $latest]
  puts [format "clock %-8s sinks %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
    $clock_name $count $earliest $mean $latest [expr {$latest - $earliest}]]
}

# clk_cfg edges must line up with every second clk_core edge at the registers
lassign [dict get $arrivals clk_core] core_earliest core_mean core_latest
lassign [dict get $arrivals clk_cfg] cfg_earliest cfg_mean cfg_latest
puts [format "between clocks: mean clk_cfg minus mean clk_core %.3f ns, spread from %.3f to %.3f ns" \
  [expr {$cfg_mean - $core_mean}] [expr {$cfg_earliest - $core_latest}] [expr {$cfg_latest - $core_earliest}]]

# levels of buffers, inverters and clock gates from each clock port to its registers and macros,
# and the count of buffers and inverters in the tree
set block [ord::get_db_block]
foreach clock_name {clk_core clk_cfg} {
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL"} {
    utl::error FLW 973 "no port $clock_name"
  }
  set todo [list [list [$port getNet] 0]]
  set levels {}
  set buffers 0
  set gates 0
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net level
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out NULL
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set out [$other getNet]
        }
      }
      if {[string match {sg13g2_*lgcp*} $master]} {
        incr gates
      } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
        incr buffers
      } else {
        lappend levels $level
        continue
      }
      if {$out ne "NULL"} {
        lappend todo [list $out [expr {$level + 1}]]
      }
    }
  }
  if {$levels eq {}} {
    utl::error FLW 974 "clock $clock_name reaches no sink through its tree"
  }
  puts [format "clock %-8s tree levels least %d most %d, %d buffers and inverters, %d clock gates" \
    $clock_name [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $buffers $gates]
}
