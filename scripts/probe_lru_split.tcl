# Probe of a split of the LRU array into parts by its clock-gated groups of eight sets: each cell of
# the array (flow/array_cones.tcl) is given the parts whose registers it loads (write logic and read
# select) or that feed it (read logic); a cell of one part stays with it, one of several joins a
# "hub". Prints the area of each part and the nets between parts, which a split across a macro row
# would send through the passages. Reads STAGE_ODB and LRU_PARTS ("name:first-last" words, groups
# 0 to 31); prints lines starting with "lru-split".
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. flow regions.tcl]
source [file join [file dirname [info script]] .. flow array_cones.tcl]

lassign [array_pattern lru] reg_pattern gate_pattern queue_pattern
set result [array_cones lru $reg_pattern $gate_pattern $queue_pattern]
set cells [dict get $result cells]
set kind [dict get $result kind]
set members [dict get $result members]

set part_of_group [dict create]
set part_names {}
foreach word $::env(LRU_PARTS) {
  lassign [split $word :] part range
  lassign [split $range -] first last
  lappend part_names $part
  for {set g $first} {$g <= $last} {incr g} { dict set part_of_group $g $part }
}
if {[dict size $part_of_group] != 32} { utl::error FLW 989 "LRU_PARTS names [dict size $part_of_group] of the 32 groups" }

set parts [dict create]
dict for {id inst} $members {
  if {[dict get $kind $id] eq "queue"} { continue }
  if {![regexp {^u_lru\.g_group\[(\d+)\]} [clean_name $inst] -> g]} { utl::error FLW 988 "no group index in [clean_name $inst]" }
  dict set parts $id [list [dict get $part_of_group $g]]
}
set changed 1
while {$changed} {
  set changed 0
  dict for {id inst} $cells {
    set k [dict get $kind $id]
    if {$k in {registers gates queue}} { continue }
    set found [expr {[dict exists $parts $id] ? [dict get $parts $id] : {}}]
    set new $found
    if {$k in {update decode select}} {
      foreach load [loads_of $inst] {
        if {$load eq "PORT"} { continue }
        set lid [[$load getInst] getId]
        if {[dict exists $parts $lid]} { set new [lsort -unique [concat $new [dict get $parts $lid]]] }
      }
    }
    if {$k in {read update}} {
      foreach iterm [data_inputs $inst] {
        set driver [driver_inst [$iterm getNet]]
        if {$driver eq "NULL"} { continue }
        set did [$driver getId]
        if {[dict exists $parts $did] && [dict get $kind $did] in {registers read}} {
          set new [lsort -unique [concat $new [dict get $parts $did]]]
        }
      }
    }
    if {$new ne $found} {
      dict set parts $id $new
      set changed 1
    }
  }
}
set by_part [dict create]
dict for {id inst} $cells {
  if {[dict get $kind $id] eq "queue"} { continue }
  set p [expr {[dict exists $parts $id] ? [dict get $parts $id] : {}}]
  set part [expr {[llength $p] == 1 ? [lindex $p 0] : "hub"}]
  dict set parts $id [list $part]
  dict lappend by_part $part $inst
}
puts "lru-split: layout $::env(STAGE_ODB), parts $::env(LRU_PARTS)"
foreach part [lsort [dict keys $by_part]] {
  puts [format "lru-split: part %-6s %5d cells, %7.0f um2" $part [llength [dict get $by_part $part]] [area_of [dict get $by_part $part]]]
}
# nets by the parts that their cells are in, "outside" for the rest of the design
set between [dict create]
set seen [dict create]
set touching [dict create]
dict for {id inst} $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    set on {}
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] in {SCD SCE}} { continue }
      set oid [[$other getInst] getId]
      lappend on [expr {[dict exists $parts $oid] ? [lindex [dict get $parts $oid] 0] : "outside"}]
    }
    if {[llength [$net getBTerms]] > 0} { lappend on outside }
    set on [lsort -unique $on]
    if {[llength $on] > 1} {
      dict incr between [join $on +]
      foreach part $on { dict incr touching $part }
    }
  }
}
foreach key [lsort [dict keys $between]] {
  puts [format "lru-split: nets between %-32s %4d" $key [dict get $between $key]]
}
foreach part [lsort [dict keys $touching]] {
  puts [format "lru-split: nets that reach part %-8s and another %4d" $part [dict get $touching $part]]
}
