# The cells of a register array, by kind, for the traces and for the placement of the arrays by plan.
# Kinds: the array's registers and clock gates, found by name; "write" logic, the cells whose every
# load is the array or its write logic (the fan-in cone that serves the array alone), split into
# "update" where the array's own registers feed it and "decode" where they do not; "read" logic, the
# cells that the array's registers reach forward, outside the write logic, whose registers and
# ports in the fan-in are at least half the array's, or at most 8 others (so the read multiplexer
# with its select, and not the logic beyond it where other registers join); and "select", the
# fan-in cone that serves the read logic alone (the decoded read address). Sourced after
# regions.tcl, which gives group_of.

# the arrays: name, registers (regular expression on the name), clock gates, and the further
# registers of the kind "queue" (the LRU array's dirty-write queue and clear registers, the miss
# table's AXI read address registers, the response queue's output register, the write-back
# buffer's address)
set ::array_patterns {
  lru          {^u_lru\.g_group\[\d+\]\.g_set\[\d+\]\.}       {^u_lru\.g_group\[\d+\]\.u_gate\.}      {^u_lru\.(queue|late|drop)_}
  store-buffer {^u_store_buffer\.g_thread\[\d+\]\.g_entry\[}  {^u_store_buffer\.g_thread\[\d+\]\.g_entry\[\d+\]\.u_gate} {}
  miss-table   {^u_miss_table\.g_entry\[}                     {^u_miss_table\.g_entry\[\d+\]\.u_gate\.}    {^u_refill\.(m_axi_araddr|m_axi_arid|m_axi_arvalid|ar_turn)(\[|_|$)}
  rsp-queue    {^u_pipe\.(queue|queue_head|queue_tail|queue_count)(\[|_|$)} {^u_pipe\.g_queue.*u_gate} {^u_pipe\.ex_rsp_}
  wb-buffer    {^u_refill\.(buffer_high|m_axi_wdata)\[}        {^u_refill\..*buffer.*u_gate}             {^u_refill\.(m_axi_awaddr|m_axi_awid|buffer_valid)}
}

# the three patterns of one array
proc array_pattern {name} {
  foreach {array reg_pattern gate_pattern queue_pattern} $::array_patterns {
    if {$array eq $name} { return [list $reg_pattern $gate_pattern $queue_pattern] }
  }
  utl::error FLW 995 "no array $name"
}

set ::um2 [expr {double([ord::microns_to_dbu 1]) ** 2}]

proc clean_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc is_clock_gate {inst} {
  return [string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]
}

# data pins: inputs that carry data, clock, scan and reset pins left out
proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} { continue }
    if {[[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B SET_B}} { continue }
    if {[$iterm isClocked]} { continue }
    lappend pins $iterm
  }
  return $pins
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ni {SCD SCE}} { lappend loads $load }
    }
    if {[llength [$net getBTerms]] > 0} { lappend loads PORT }
  }
  return $loads
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [is_clock_gate $inst]} { return 0 }
  set name [$master getName]
  return [expr {![string match *tie* $name] && ![string match *tap* $name] && ![string match *fill* $name] && ![string match *decap* $name] && ![string match *antenna* $name]}]
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $::um2}]
}

# unit and register of an endpoint: "u_pipe.s2_addr", "port fe_addr", "macro u_data_w0_b0"
proc source_name {inst} {
  set name [group_of [clean_name $inst]]
  if {[[$inst getMaster] getType] eq "BLOCK"} { return "macro [regsub {\.u_macro$} $name {}]" }
  if {[is_clock_gate $inst]} { return "[regsub {\.u_cell$} $name {}] (clock gate)" }
  # two levels of generate blocks kept at most, and the register's own name
  set parts [split $name .]
  if {[llength $parts] > 3} { set parts [concat [lrange $parts 0 1] [lindex $parts end]] }
  return [join $parts .]
}

# endpoints behind a net, through logic: registers, macros and ports, at most 2,000 cells
proc sources_of {net} {
  set found [dict create]
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] > 0 && [dict size $seen] < 2000} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getId]]} { continue }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set found "port [group_of [$bterm getName]]" 1 }
    }
    set inst [driver_inst $current]
    if {$inst eq "NULL"} { continue }
    if {![is_logic $inst]} { dict set found [source_name $inst] 1; continue }
    foreach iterm [data_inputs $inst] { lappend todo [$iterm getNet] }
  }
  return [dict keys $found]
}

proc sinks_of {net} {
  set found [dict create]
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] > 0 && [dict size $seen] < 2000} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getId]]} { continue }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { dict set found "port [group_of [$bterm getName]]" 1 }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} { continue }
      set inst [$iterm getInst]
      if {![is_logic $inst]} { dict set found [source_name $inst] 1; continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return [dict keys $found]
}

# the cells of one array: a dict with "cells" (id to instance), "kind" (id to kind) and "members"
# (the registers and gates, id to instance)
proc array_cones {array reg_pattern gate_pattern queue_pattern} {
  set block [ord::get_db_block]
  set all_insts [$block getInsts]
  # registers and gates
  set members [dict create]
  set kind [dict create]
  foreach inst $all_insts {
    set name [clean_name $inst]
    set master [$inst getMaster]
    if {[is_clock_gate $inst] && [regexp $gate_pattern $name]} {
      dict set members [$inst getId] $inst
      dict set kind [$inst getId] gates
    } elseif {[$master isSequential] && ![is_clock_gate $inst] && [regexp $reg_pattern $name]} {
      dict set members [$inst getId] $inst
      dict set kind [$inst getId] registers
    } elseif {$queue_pattern ne {} && [$master isSequential] && ![is_clock_gate $inst] && [regexp $queue_pattern $name]} {
      dict set members [$inst getId] $inst
      dict set kind [$inst getId] queue
    }
  }
  if {[dict size $members] == 0} { utl::error FLW 994 "array $array: no registers match $reg_pattern" }

  # write logic: the fan-in cone whose every load is the array's, by repeated passes
  set write [dict create]
  set candidates [dict create]
  foreach id [dict keys $members] {
    foreach iterm [data_inputs [dict get $members $id]] {
      set driver [driver_inst [$iterm getNet]]
      if {$driver ne "NULL" && [is_logic $driver]} { dict set candidates [$driver getId] $driver }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach id [dict keys $candidates] {
      if {[dict exists $write $id]} { continue }
      set inst [dict get $candidates $id]
      set ok 1
      set loads [loads_of $inst]
      if {[llength $loads] == 0} { set ok 0 }
      foreach load $loads {
        if {$load eq "PORT"} { set ok 0; break }
        set lid [[$load getInst] getId]
        if {![dict exists $members $lid] && ![dict exists $write $lid]} { set ok 0; break }
      }
      if {!$ok} { continue }
      dict set write $id $inst
      set changed 1
      foreach iterm [data_inputs $inst] {
        set driver [driver_inst [$iterm getNet]]
        if {$driver ne "NULL" && [is_logic $driver] && ![dict exists $candidates [$driver getId]]} {
          dict set candidates [$driver getId] $driver
        }
      }
    }
  }

  # forward cone of the registers, in order, with the count of the array's and other endpoints in
  # each cell's fan-in
  set order {}
  set reached [dict create]
  set todo {}
  foreach id [dict keys $members] {
    foreach load [loads_of [dict get $members $id]] {
      if {$load ne "PORT"} { lappend todo [$load getInst] }
    }
  }
  while {[llength $todo] > 0} {
    set todo [lassign $todo inst]
    set id [$inst getId]
    if {[dict exists $reached $id] || ![is_logic $inst]} { continue }
    dict set reached $id $inst
    lappend order $inst
    foreach load [loads_of $inst] {
      if {$load ne "PORT"} { lappend todo [$load getInst] }
    }
  }
  # fan-in endpoint sets, memoized
  set ::fanin [dict create]
  proc fanin_of {inst members depth} {
    set id [$inst getId]
    if {[dict exists $::fanin $id]} { return [dict get $::fanin $id] }
    set set [dict create]
    foreach iterm [data_inputs $inst] {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} { dict set set "p[$net getId]" 1 }
      set driver [driver_inst $net]
      if {$driver eq "NULL"} { continue }
      if {![is_logic $driver]} {
        dict set set [expr {[dict exists $members [$driver getId]] ? "a" : "o"}][$driver getId] 1
      } elseif {$depth < 60} {
        set set [dict merge $set [fanin_of $driver $members [expr {$depth + 1}]]]
      }
    }
    dict set ::fanin $id $set
    return $set
  }
  set read [dict create]
  foreach inst $order {
    set id [$inst getId]
    if {[dict exists $write $id]} { continue }
    set own 0
    set other 0
    foreach key [dict keys [fanin_of $inst $members 0]] {
      if {[string index $key 0] eq "a"} { incr own } else { incr other }
    }
    if {$own >= $other || $other <= 8} { dict set read $id $inst }
  }
  unset ::fanin

  # the read's select logic: the fan-in cone whose every load is the read logic or this cone
  set select [dict create]
  set candidates [dict create]
  foreach id [dict keys $read] {
    foreach iterm [data_inputs [dict get $read $id]] {
      set driver [driver_inst [$iterm getNet]]
      if {$driver ne "NULL" && [is_logic $driver] && ![dict exists $read [$driver getId]] && ![dict exists $write [$driver getId]]} {
        dict set candidates [$driver getId] $driver
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach id [dict keys $candidates] {
      if {[dict exists $select $id]} { continue }
      set inst [dict get $candidates $id]
      set ok 1
      set loads [loads_of $inst]
      if {[llength $loads] == 0} { set ok 0 }
      foreach load $loads {
        if {$load eq "PORT"} { set ok 0; break }
        set lid [[$load getInst] getId]
        if {![dict exists $read $lid] && ![dict exists $select $lid]} { set ok 0; break }
      }
      if {!$ok} { continue }
      dict set select $id $inst
      set changed 1
      foreach iterm [data_inputs $inst] {
        set driver [driver_inst [$iterm getNet]]
        if {$driver ne "NULL" && [is_logic $driver] && ![dict exists $candidates [$driver getId]] \
            && ![dict exists $read [$driver getId]] && ![dict exists $write [$driver getId]]} {
          dict set candidates [$driver getId] $driver
        }
      }
    }
  }
  foreach id [dict keys $select] { dict set kind $id select }
  set read [dict merge $read $select]

  # split the write logic: cells that the array's registers feed (update) and the rest (decode)
  foreach id [dict keys $write] {
    dict set kind $id [expr {[dict exists $reached $id] ? "update" : "decode"}]
  }
  foreach id [dict keys $read] { if {![dict exists $kind $id]} { dict set kind $id read } }
  if {$array eq "lru"} {
    # the queue's own write logic: cells of the write logic that load only the queue registers
    foreach id [dict keys $write] {
      set only_queue 1
      foreach load [loads_of [dict get $write $id]] {
        set lid [[$load getInst] getId]
        if {![dict exists $kind $lid] || [dict get $kind $lid] ne "queue"} { set only_queue 0; break }
      }
      if {$only_queue} { dict set kind $id queue }
    }
  }
  set cells [dict merge $members $write $read]
  return [dict create cells $cells kind $kind members $members]
}
