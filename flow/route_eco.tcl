# ECO on the routed database, after detailed routing: nets whose extracted load is over the drivers'
# capacitance limit at sign-off's slow corner get a buffer for their far loads, cells on paths under
# the setup margin are resized, and the touched nets are routed again. Sign-off reads the kit's extraction rules with 1.12 times their capacitance at the
# slow corner, where the flow's repair saw only its estimates before routing (run compact-15: three
# drivers at 301 to 318 fF against 300 fF). The extracted capacitance is scaled by that factor and a
# margin, so that the check here flags what sign-off would.
set block [ord::get_db_block]
set factor 1.12
set margin 0.03
set scale [expr {$factor / (1.0 - $margin)}]

# the routed nets' extraction, with every capacitance scaled to sign-off's slow corner and the margin
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) route_eco.spef]
set scaled [file join $::env(RESULTS_DIR) route_eco_scaled.spef]
write_spef $spef
set in [open $spef]
set out [open $scaled w]
set section ""
while {[gets $in line] >= 0} {
  if {[string match {\**} $line]} {
    set section [lindex [split $line] 0]
    if {$section eq "*D_NET" && [llength $line] == 3} {
      set line "[lrange $line 0 1] [expr {[lindex $line 2] * $scale}]"
    }
  } elseif {$section eq "*CAP" && [llength $line] >= 3} {
    set line "[lrange $line 0 end-1] [expr {[lindex $line end] * $scale}]"
  }
  puts $out $line
}
close $in
close $out
read_spef $scaled
# drivers over their limits at the scaled load, from the check's own report
set report [file join $::env(REPORTS_DIR) route_eco_capacitance.rpt]
report_check_types -max_capacitance -violators > $report
set drivers {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    # the clock tree is the builder's, and its own limits are sign-off's clock checks
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK" && ![string match clknet* [[$iterm getNet] getName]]} {
      lappend drivers $pin
    }
  }
}
close $file

# ROUTE_ECO_SLEW: the drivers of pins over their slew limit at the scaled load are treated alike
# (run 32k-08: a macro address pin at 0.619 ns against 0.595 ns at sign-off)
if {[info exists ::env(ROUTE_ECO_SLEW)] && $::env(ROUTE_ECO_SLEW)} {
  set slew_report [file join $::env(REPORTS_DIR) route_eco_slew.rpt]
  report_check_types -max_slew -violators > $slew_report
  set slew_pins 0
  set file [open $slew_report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 957 "route ECO: no pin $pin in the slew report"
      }
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        continue
      }
      incr slew_pins
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend drivers [$candidate getName /]
        }
      }
    }
  }
  close $file
  utl::info FLW 958 "route ECO: $slew_pins pins over their slew limit at the scaled load"
}
set drivers [lsort -unique $drivers]
utl::info FLW 951 [format "route ECO: %d drivers over their capacitance limit at %.3f times the extracted load" [llength $drivers] $scale]

# setup at the same extraction: the routed layout of run compact-24 met setup in the flow's own
# timing (+0.49 ns) and missed it by 0.8 ps at sign-off, on long wires behind weak drivers; cells
# are resized for a margin of 0.12 ns, the target's 0.090 ns and 30 ps for what this timing and
# sign-off's still differ by (2 ps on that path)
set setup_margin 0.12
set setup_worst [sta::worst_slack -max]
utl::info FLW 975 [format "route ECO: worst setup slack %.3f ns at %.3f times the extracted load" $setup_worst $scale]

# ROUTE_ECO_DIODES: macro input pins that get an antenna diode beside them, for nets on which
# sign-off's antenna check reads a ratio over its limit at the macro pin where the flow's own check,
# which counts the gate area of every pin on the net, reads none (run fast-13: Metal2 at 208 against
# 200 on a data macro's BIST address pin)
set diode_pins {}
if {[info exists ::env(ROUTE_ECO_DIODES)]} {
  set diode_pins $::env(ROUTE_ECO_DIODES)
}

if {[llength $drivers] > 0 || $setup_worst < $setup_margin || [llength $diode_pins] > 0} {
  global_route -start_incremental
  set touched {}
  set sized {}
  if {$setup_worst < $setup_margin} {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin -sequence size -skip_last_gasp
    foreach inst [$block getInsts] {
      if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
        continue
      }
      lappend sized $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend touched [$iterm getNet]
        }
      }
    }
    utl::info FLW 976 [format "route ECO: %d cells resized for setup, worst slack now %.3f ns" [llength $sized] [sta::worst_slack -max]]
  }
  # every cell but the new buffers and the resized cells keeps its place
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $sized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set added 0
  set resized 0
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  foreach pin_name $diode_pins {
    set pin [$block findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || $diode_master eq "NULL"} {
      utl::error FLW 961 "route ECO: no pin $pin_name for an antenna diode"
    }
    lassign [$pin getAvgXY] found px py
    set diode [odb::dbInst_create $block $diode_master "route_eco_diode_[llength $touched]_$added"]
    $diode setLocation $px $py
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$pin getNet]
    lappend touched [$pin getNet]
    incr added
    utl::info FLW 962 [format "route ECO: antenna diode [$diode getName] on [[$pin getNet] getName] beside %s" $pin_name]
  }
  foreach pin_name $drivers {
    set driver [$block findITerm $pin_name]
    if {$driver eq "NULL"} {
      utl::error FLW 952 "route ECO: no pin $pin_name"
    }
    set net [$driver getNet]
    set inst [$driver getInst]
    # a one-strength buffer becomes a two-strength one, whose limit is 600 fF; a port buffer, which
    # is dont_touch, keeps its cell and gets a buffer for its far loads as any other driver
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1" && ![$inst isDoNotTouch]} {
      replace_cell [$inst getName] sg13g2_buf_2
      # wider now: the legalizer moves it, while every other cell stays
      $inst setPlacementStatus PLACED
      lappend touched $net
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend touched [$iterm getNet]
        }
      }
      incr resized
      utl::info FLW 956 "route ECO: [$inst getName] resized to sg13g2_buf_2"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    # a dont_touch load (a port buffer) stays on the driver, since no buffer may be put before it;
    # with ROUTE_ECO_PORT_LOADS it counts as any other load, and keeps its cell and place
    set port_loads [expr {[info exists ::env(ROUTE_ECO_PORT_LOADS)] && $::env(ROUTE_ECO_PORT_LOADS)}]
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getInst] isDoNotTouch] && !$port_loads} {
        incr kept
        continue
      }
      lassign [$iterm getAvgXY] found lx ly
      lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm $lx $ly]
    }
    if {[llength $loads] == 0 && $kept == 0} {
      utl::error FLW 953 "route ECO: $pin_name drives no load"
    }
    if {[llength $loads] == 0} {
      utl::info FLW 957 "route ECO: $pin_name drives only dont_touch loads, which stay on it"
      continue
    }
    # the farther half of the loads (a lone load itself) behind one buffer halfway to their middle,
    # which splits the wire between the two drivers
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    # ROUTE_ECO_FAR_BY_DISTANCE: every load beyond half the farthest one's distance goes behind the
    # buffer, so that loads gathered far away leave no long wire on the driver (run lp-06: two loads
    # 1,175 um west of their register, one behind the buffer and one still on the register's wire)
    if {[info exists ::env(ROUTE_ECO_FAR_BY_DISTANCE)] && $::env(ROUTE_ECO_FAR_BY_DISTANCE)} {
      set reach [lindex [lindex $loads end] 0]
      set far {}
      foreach entry $loads {
        if {[lindex $entry 0] > $reach / 2} {
          lappend far $entry
        }
      }
    }
    set pins {}
    set sx 0
    set sy 0
    foreach entry $far {
      lassign $entry distance iterm lx ly
      lappend pins [$iterm getName /]
      incr sx $lx
      incr sy $ly
    }
    set x [ord::dbu_to_microns [expr {($dx + $sx / [llength $far]) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $sy / [llength $far]) / 2}]]
    # a dont_touch load behind the new buffer is released for the insertion alone
    set held {}
    foreach entry $far {
      set load_inst [[lindex $entry 1] getInst]
      if {[$load_inst isDoNotTouch]} {
        $load_inst setDoNotTouch 0
        lappend held $load_inst
      }
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
      -buffer_name route_eco -net_name route_eco_net]
    foreach load_inst $held {
      $load_inst setDoNotTouch 1
    }
    lappend touched $net [[$buffer findITerm X] getNet]
    incr added
    utl::info FLW 954 [format "route ECO: %s, %d of %d loads behind %s at (%.1f, %.1f) um" \
      $pin_name [llength $far] [llength $loads] [$buffer getName] $x $y]
  }
  detailed_placement
  if {[llength $diode_pins] > 0} {
    global_connect
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  utl::info FLW 955 "route ECO: $resized buffers resized and $added added, [llength $sized] cells resized for setup, and their nets routed again"
}
# the extraction was for the check only; the final stage extracts afresh
file delete $spef $scaled

if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  source [file join [file dirname [info script]] port_buffers.tcl]
  report_port_buffers "route ECO"
}
