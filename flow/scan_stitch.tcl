set block [ord::get_db_block]
set chains_per_clock [dict create clk_core {0 1 2 3 4 5 6} clk_cfg {7}]
set band_height [ord::microns_to_dbu 40]

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# source of a net, looking through buffers: a constant, a port, or the driving instance
proc source_of {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return none
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs $mterm
      }
    }
    if {$inputs eq {}} {
      return constant
    }
    if {[llength $inputs] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm [[lindex $inputs 0] getName]] getNet]
      continue
    }
    return $inst
  }
}

# scan flops by the clock port that times them
set domain [dict create]
foreach port [dict keys $chains_per_clock] {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend clocks $clock
      }
    }
  }
  if {$clocks eq {}} {
    utl::error FLW 930 "no clock is defined on port $port"
  }
  foreach register [all_registers -clock $clocks -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![is_scan_flop $inst]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      utl::error FLW 931 "[$inst getName] is clocked from both [dict get $domain $inst] and $port"
    }
    dict set domain $inst $port
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain $inst]} {
    utl::error FLW 932 "scan flop [$inst getName] has no clock of the chains"
  }
}

# synchronizer first stages: fed by a constant, a port or another clock, loading one flop of their own clock
set second_stage [dict create]
dict for {inst clock} $domain {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source ni {constant port} && !([dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $next] && [dict get $domain $next] eq $clock} {
    dict set second_stage $inst $next
  }
}
set followers [dict values $second_stage]

# order by location: bands from north to south, alternating direction
dict for {clock chains} $chains_per_clock {
  set units {}
  dict for {inst inst_clock} $domain {
    if {$inst_clock ne $clock || $inst in $followers} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {-($y / $band_height)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend members [dict get $second_stage $inst]
    }
    lappend units [list $band $key $members]
  }
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 2]
  }

  # cut into chains of nearly equal length, a synchronizer pair never split
  set total [llength $flops]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set end [expr {round(double($total) * ([lsearch $chains $chain] + 1) / $count)}]
    if {$end < $total && [dict exists $second_stage [lindex $flops [expr {$end - 1}]]]} {
      incr end
    }
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # the scan output, tied low until now, is driven by the chain's last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set sink ""
    set tie_output [driver $port_net]
    while {$tie_output ne "" && [regexp {^sg13g2_buf} [[[$tie_output getInst] getMaster] getName]]} {
      set sink [[$tie_output getInst] findITerm A]
      set tie_output [driver [$sink getNet]]
    }
    if {$tie_output eq "" || [source_of [$tie_output getNet]] ne "constant"} {
      utl::error FLW 935 "scan_out\[$chain\] is not tied off as expected"
    }
    set tie [$tie_output getInst]
    set tie_net [$tie_output getNet]
    if {$sink eq ""} {
      # buffer_ports passed over the port while it was constant, so it gets its buffer here
      set port [$block findBTerm "scan_out\[$chain\]"]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
      set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
      $port disconnect
      $port connect $port_net
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $port_net
      set pin_box [[lindex [$port getBPins] 0] getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
    } else {
      $sink disconnect
      $sink connect $previous
    }
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 933 "scan chain $chain on $clock: [llength $members] flops"
  }
}
utl::info FLW 934 "scan chains stitched, [dict size $second_stage] synchronizer pairs kept together"
