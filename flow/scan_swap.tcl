set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twin of a flop: same name with an s after the prefix, holding every pin plus SCD and SCE
proc scan_twin {master} {
  set name [$master getName]
  regsub {^sg13g2_} $name sg13g2_s twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || $twin eq ""} {
    return ""
  }
  foreach pin [concat SCD SCE [lmap mterm [$master getMTerms] {$mterm getName}]] {
    if {[$twin findMTerm $pin] eq "NULL"} {
      return ""
    }
  }
  return $twin
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    continue
  }
  lappend flops $inst
}

set swapped 0
foreach inst $flops {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    utl::error FLW 921 "flop [$inst getName] ([$master getName]) has no scan twin with reset"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block "${name}_q"]
  }
  set q_net [dict get $connections Q]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  # each flop shifts its own output until the chains are stitched after placement
  [$scan_flop findITerm SCD] connect $q_net
  incr swapped
}
utl::info FLW 922 "scan swap: $swapped flops replaced by their scan twins"

# Clock gates that synthesis builds from enables come with their test enable tied low. Each is
# joined to scan_en, so that every gate is open in shift, and tie cells left without a load go.
set gates {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]] && [$inst findITerm SCE] ne "NULL"} {
    lappend gates $inst
  }
}

set joined 0
set tie_nets {}
foreach inst $gates {
  set test_pin [$inst findITerm SCE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq "NULL" || $tie_net eq $scan_enable} {
    continue
  }
  set tied 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tielo* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
  if {[lsearch -exact $tie_nets $tie_net] < 0} {
    lappend tie_nets $tie_net
  }
}

foreach tie_net $tie_nets {
  set drivers {}
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach tie $drivers {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}
utl::info FLW 923 "scan swap: $joined clock gates joined to scan_en"
