source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# the detailed placer takes a partial blockage as a hard one and would empty the tag strips,
# so the strips keep the density that global placement gave them and the blockages go
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# the data and tag capture registers held beside their macro pins are released for legalizing and repair
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK" \
      && ([string match {*g_data_capture*capture*} [$inst getName]] || [string match {*g_tag_capture*capture*} [$inst getName]])} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released > 0} {
  utl::info FLW 928 "read-data: $released capture registers (data and tag) released after global placement"
}

# the register arrays' regions hold them through global placement only: they are released, so
# that legalizing, the tree and repair place new cells beside them
set released 0
foreach group [$block getGroups] {
  if {[string match {array_*} [$group getName]]} {
    set region [$group getRegion]
    incr released [llength [$group getInsts]]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
  }
}
if {$released > 0} {
  utl::info FLW 993 "arrays: $released cells released from their regions after global placement"
}

# each clock gate at the middle of the registers that it clocks, where the layout's settings ask
# for it: global placement sees no clock net and puts a gate beside the logic of its enable,
# so that its gated tree must reach back across the die
if {[info exists ::env(CLOCK_GATES_AT_SINKS)] && $::env(CLOCK_GATES_AT_SINKS)} {
  set moved 0
  set total_distance 0
  foreach inst [$block getInsts] {
    if {![string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$xs eq {}} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set total_distance [expr {$total_distance + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
  if {$moved > 0} {
    utl::info FLW 931 [format "%d clock gates moved to the middle of their registers, %.0f um on average" \
      $moved [ord::dbu_to_microns [expr {$total_distance / $moved}]]]
  }
}

# each signal port's buffer moved to its pin and held there, where the layout's settings ask for it:
# global placement puts a port's buffer beside its logic, up to 1,244 um from the pin (run 32k-09),
# and the block's views then lump that wire into the pin
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  source [file join [file dirname [info script]] port_buffers.tcl]
  port_sites_setup
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]] \
        || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer -net_name port_net]
      incr inserted
    }
    place_at_pin $buffer $bterm
  }
  utl::info FLW 939 "$inserted port buffers added at global placement"
  report_port_buffers "global placement"
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
