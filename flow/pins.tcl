set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set horizontal_layer Metal3
set vertical_layer Metal2

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# spread names evenly over an edge span, each on a track of the layer
proc spread {names edge low high layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  if {$step < $pitch} {
    utl::error FLW 912 "[llength $names] pins do not fit on $edge between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high]"
  }
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set position [expr {$low + round(($index + 0.5) * $step)}]
    set position [expr {round(double($position) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [$die xMin] $position] }
      east  { set location [list [$die xMax] $position] }
      north { set location [list $position [$die yMax]] }
    }
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr index
  }
}

# free spans along an edge, where no macro (with its halo) reaches
proc free_spans {low high covered} {
  set spans {}
  set start $low
  foreach interval [lsort -integer -index 0 $covered] {
    lassign $interval from to
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

set east_rows {}
set north_columns {}
set fuse_top [$core yMin]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]
set east_column [tcl::mathfunc::max {*}[lmap entry $macros {[[lindex $entry 0] getBBox] xMax}]]
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  if {[$box xMax] == $east_column} {
    lappend east_rows [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
  lappend north_columns [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set fuse_top [expr {max($fuse_top, [$box yMax] + $halo)}]
  }
}

# west edge: execute and fetch, north of the fuse bank, the first group lowest
set west_groups {ex_req_* ex_rsp_* fe_*}
if {[info exists ::env(WEST_PORT_ORDER)]} {
  set west_groups $::env(WEST_PORT_ORDER)
}
spread [ports $west_groups] west $fuse_top [$core yMax] $horizontal_layer

# east edge: one corridor each for read data, addresses and responses, write data
set corridors [lreverse [free_spans [$core yMin] [$core yMax] $east_rows]]
if {[llength $corridors] != 3} {
  utl::error FLW 913 "expected three corridors on the east edge, found [llength $corridors]"
}
set east_groups [list \
  [ports {m_axi_r*}] \
  [ports {m_axi_ar* m_axi_aw* m_axi_b*}] \
  [ports {m_axi_w*}]]
# EAST_PORTS_BY_CHANNEL: the read address with the read data beside channel A, and the write address
# and response with the write data beside channel B, so that no AXI pin stands beside the band
if {[info exists ::env(EAST_PORTS_BY_CHANNEL)] && $::env(EAST_PORTS_BY_CHANNEL)} {
  set east_groups [list \
    [ports {m_axi_r* m_axi_ar*}] \
    {} \
    [ports {m_axi_w* m_axi_aw* m_axi_b*}]]
}
foreach group $east_groups corridor $corridors {
  if {[llength $group] > 0} {
    spread $group east {*}$corridor $horizontal_layer
  }
}

# north edge: registers, test and clocks over the west region
set north_spans [free_spans [$core xMin] [$core xMax] $north_columns]
set west_region [lindex $north_spans 0]
if {[info exists ::env(CLOCK_PINS)] && $::env(CLOCK_PINS) eq "gap"} {
  # the clock ports over the middle of the gap column, so that the tree's root stands at the
  # middle of the die's width and its trunk runs down the gap column
  spread [ports {s_axil_* rst_cfg_n rst_core_n test_mode mbist_* scan_*}] north {*}$west_region $vertical_layer
  if {[llength $north_spans] < 2} {
    utl::error FLW 915 "no free span on the north edge over the gap column"
  }
  lassign [lindex $north_spans 1] gap_low gap_high
  set middle [expr {($gap_low + $gap_high) / 2}]
  set half [ord::microns_to_dbu 5]
  spread [ports {clk_cfg clk_core}] north [expr {$middle - $half}] [expr {$middle + $half}] $vertical_layer
} else {
  spread [ports {s_axil_* clk_cfg rst_cfg_n clk_core rst_core_n test_mode mbist_* scan_*}] north \
    {*}$west_region $vertical_layer
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 914 "port [$bterm getName] has no edge in the floorplan"
  }
}
