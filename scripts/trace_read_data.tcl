# Trace of the read-data path: where the data capture registers of each way stand, what their
# outputs drive by function, and whether the netlist lets the selection of ways 0 and 1 stand
# apart from that of ways 2 and 3. Reads STAGE_ODB; prints lines starting with "read-data".
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. flow regions.tcl]
set block [ord::get_db_block]

# function of a register reached from the capture registers, by its group
proc function_of {group} {
  switch -glob -- $group {
    u_pipe.s4_word { return load-select }
    u_refill.buffer_high - u_refill.m_axi_wdata { return write-back }
    u_mbist.mismatch_data { return memory-test }
    u_pipe.g_data_capture.capture { return scan }
    default { return "other:$group" }
  }
}

# capture registers by way
set captures [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_pipe\.g_data_capture\[(\d)\]\.capture\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> macro bit]} {
    dict lappend captures [expr {$macro / 2}] $inst
  }
}
set total 0
foreach way {0 1 2 3} {
  if {![dict exists $captures $way]} { utl::error FLW 982 "no capture register of way $way" }
  incr total [llength [dict get $captures $way]]
}
if {$total != 512} { utl::error FLW 983 "found $total data capture registers, expected 512" }

# forward cone of every capture register through the logic to the next registers: the ways that
# reach each gate, and the functions that each gate serves
set gate_ways [dict create]
set gate_functions [dict create]
set first_loads [dict create]
foreach way {0 1 2 3} {
  foreach reg [dict get $captures $way] {
    set todo {}
    foreach iterm [real_loads [output_net $reg]] {
      set inst [$iterm getInst]
      dict set first_loads [$inst getName] $inst
      lappend todo $inst
    }
    set seen [dict create]
    set reached {}
    while {[llength $todo] > 0} {
      set todo [lassign $todo inst]
      set name [$inst getName]
      if {[dict exists $seen $name]} { continue }
      dict set seen $name 1
      if {[is_endpoint $inst]} {
        lappend reached [function_of [group_of $name]]
        continue
      }
      dict set gate_ways $name $way 1
      lappend cone $inst
      set net [output_net $inst]
      if {$net eq "NULL"} { continue }
      foreach iterm [real_loads $net] {
        lappend todo [$iterm getInst]
      }
    }
    # the functions are those of the endpoints in this register's cone; each gate of the cone
    # gets them after the walk
    foreach name [dict keys $seen] {
      foreach function [lsort -unique $reached] {
        dict set gate_functions $name $function 1
      }
    }
  }
}

# a gate's functions are narrowed to the endpoints of its own cone
proc own_functions {inst} {
  set todo [list $inst]
  set seen [dict create]
  set functions {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    if {[is_endpoint $current]} {
      lappend functions [function_of [group_of [$current getName]]]
      continue
    }
    set net [output_net $current]
    if {$net eq "NULL"} { continue }
    foreach iterm [real_loads $net] { lappend todo [$iterm getInst] }
  }
  return [lsort -unique $functions]
}

puts "read-data: layout $::env(STAGE_ODB)"
puts [format "read-data: columns x %.2f-%.2f and %.2f-%.2f um; rows y w0 %.2f-%.2f, w1 %.2f-%.2f, w2 %.2f-%.2f, w3 %.2f-%.2f um" \
  [ord::dbu_to_microns $::col_lo(0)] [ord::dbu_to_microns $::col_hi(0)] [ord::dbu_to_microns $::col_lo(1)] [ord::dbu_to_microns $::col_hi(1)] \
  [ord::dbu_to_microns $::row_lo(0)] [ord::dbu_to_microns $::row_hi(0)] [ord::dbu_to_microns $::row_lo(1)] [ord::dbu_to_microns $::row_hi(1)] \
  [ord::dbu_to_microns $::row_lo(2)] [ord::dbu_to_microns $::row_hi(2)] [ord::dbu_to_microns $::row_lo(3)] [ord::dbu_to_microns $::row_hi(3)]]
foreach way {0 1 2 3} {
  puts "read-data: capture registers of way $way  [place_summary [dict get $captures $way]]"
}

# the first gates that each way's registers drive, by function, and the mean wire from the register
foreach way {0 1 2 3} {
  set by_function [dict create]
  set source_len 0.0
  set load_len 0.0
  set loads_total 0
  foreach reg [dict get $captures $way] {
    lassign [inst_xy $reg] rx ry
    foreach iterm [real_loads [output_net $reg]] {
      set inst [$iterm getInst]
      foreach function [own_functions $inst] {
        dict lappend by_function $function $inst
      }
      lassign [inst_xy $inst] lx ly
      set load_len [expr {$load_len + abs($lx - $rx) + abs($ly - $ry)}]
      incr loads_total
    }
    # the wire from the macro's output pin, through hold and repair buffers
    set driver_len 0
    foreach iterm [$reg getITerms] {
      if {[[$iterm getMTerm] getName] ne "D"} { continue }
      set net [$iterm getNet]
      set hops 0
      while {$hops < 20} {
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { break }
        set driver_inst [$driver getInst]
        if {[is_buffer $driver_inst]} {
          foreach in [$driver_inst getITerms] {
            if {[$in isInputSignal]} { set net [$in getNet] }
          }
          incr hops
          continue
        }
        lassign [$driver getAvgXY] found px py
        set driver_len [expr {abs($px - $rx) + abs($py - $ry)}]
        break
      }
    }
    set source_len [expr {$source_len + $driver_len}]
  }
  set regs [llength [dict get $captures $way]]
  puts [format "read-data: way %d: %d loads on %d registers, mean %.0f um from register to load, mean %.0f um from macro pin to register" \
    $way $loads_total $regs [ord::dbu_to_microns [expr {int($load_len / max($loads_total, 1))}]] [ord::dbu_to_microns [expr {int($source_len / $regs)}]]]
  foreach function [lsort [dict keys $by_function]] {
    puts "read-data: way $way first loads, $function  [place_summary [lsort -unique [dict get $by_function $function]]]"
  }
}

# the registers that the paths end at, by function
set endpoints [dict create]
foreach inst [$block getInsts] {
  set function [function_of [group_of [$inst getName]]]
  if {$function in {load-select write-back memory-test} && [is_endpoint $inst]} {
    dict lappend endpoints $function $inst
  }
}
foreach function [lsort [dict keys $endpoints]] {
  puts "read-data: endpoints, $function  [place_summary [dict get $endpoints $function]]"
}

# structure: a gate reached from ways 0 and 1 only may stand in channel A, one from ways 2 and 3
# only in channel B; a gate reached from both sides is mixed. Every net from the first kind to a
# mixed gate must cross the band, whatever the placement.
set kinds [dict create]
set mixed_masters [dict create]
set mixed_first [dict create]
foreach name [dict keys $gate_ways] {
  set ways [dict keys [dict get $gate_ways $name]]
  set north [expr {[lsearch $ways 0] >= 0 || [lsearch $ways 1] >= 0}]
  set south [expr {[lsearch $ways 2] >= 0 || [lsearch $ways 3] >= 0}]
  set kind [expr {$north && $south ? "mixed" : ($north ? "ways-0-1" : "ways-2-3")}]
  dict set kinds $name $kind
  if {$kind eq "mixed"} {
    dict incr mixed_masters [[[$block findInst $name] getMaster] getName]
  }
}
foreach function {load-select write-back memory-test} {
  set counts [dict create ways-0-1 0 ways-2-3 0 mixed 0]
  set mixed_insts {}
  foreach name [dict keys $kinds] {
    if {[lsearch [own_functions [$block findInst $name]] $function] < 0} { continue }
    dict incr counts [dict get $kinds $name]
    if {[dict get $kinds $name] eq "mixed"} { lappend mixed_insts [$block findInst $name] }
  }
  # nets from the north side (capture registers of ways 0 and 1, or gates of ways 0 and 1 only)
  # into mixed gates of this function
  set crossing 0
  set from_registers 0
  foreach way {0 1 2 3} {
    foreach reg [dict get $captures $way] {
      set targets 0
      foreach iterm [real_loads [output_net $reg]] {
        set name [[$iterm getInst] getName]
        if {$way <= 1 && [dict exists $kinds $name] && [dict get $kinds $name] eq "mixed" \
            && [lsearch [own_functions [$iterm getInst]] $function] >= 0} {
          set targets 1
        }
      }
      incr crossing $targets
      incr from_registers $targets
    }
  }
  foreach name [dict keys $kinds] {
    if {[dict get $kinds $name] ne "ways-0-1"} { continue }
    set net [output_net [$block findInst $name]]
    if {$net eq "NULL"} { continue }
    foreach iterm [real_loads $net] {
      set load [[$iterm getInst] getName]
      if {[dict exists $kinds $load] && [dict get $kinds $load] eq "mixed" \
          && [lsearch [own_functions [$iterm getInst]] $function] >= 0} {
        incr crossing
        break
      }
    }
  }
  puts [format "read-data: structure, %s: gates of ways 0-1 only %d, of ways 2-3 only %d, mixed %d; nets from ways 0-1 into mixed gates %d (%d of them straight from capture registers)" \
    $function [dict get $counts ways-0-1] [dict get $counts ways-2-3] [dict get $counts mixed] $crossing $from_registers]
  if {[llength $mixed_insts] > 0} {
    puts "read-data: mixed gates, $function  [place_summary $mixed_insts]"
  }
}
set parts {}
foreach master [lsort [dict keys $mixed_masters]] { lappend parts "$master [dict get $mixed_masters $master]" }
puts "read-data: mixed gates by cell: [join $parts {, }]"
