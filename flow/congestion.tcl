read_db $::env(STAGE_ODB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the layer table of GRT-0096: resource, demand and overflow a layer, and the total
proc overflow_table {text} {
  set table [dict create]
  set in_table 0
  foreach line [split $text "\n"] {
    if {[string match "*GRT-0096*" $line]} {
      set table [dict create]
      set in_table 1
      continue
    }
    if {!$in_table} {
      continue
    }
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
          -> layer resource demand usage horizontal vertical overflow]} {
      dict set table $layer [list $resource $demand $usage $overflow]
      if {$layer eq "Total"} {
        set in_table 0
      }
    }
  }
  if {![dict exists $table Total]} {
    utl::error FLW 952 "no GRT-0096 table with a Total line in the global route log"
  }
  return $table
}

# global route: the guides and reports of a route that has run, or a fresh route of the stage
if {[info exists ::env(GUIDE_FILE)]} {
  set guide_file $::env(GUIDE_FILE)
  set congestion_file $::env(CONGESTION_REPORT)
  set route_log [read_file $::env(ROUTE_LOG)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] fastroute.tcl]
  set guide_file $report_dir/route.guide
  set congestion_file $report_dir/congestion.rpt
  tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_report_file $congestion_file -guide_file $guide_file]
}
set table [overflow_table $route_log]
foreach input [list $guide_file $congestion_file] {
  if {![file readable $input]} {
    utl::error FLW 953 "cannot read $input"
  }
}

# A route of a layout whose nets all have wires routes nothing and reads no demand, so its
# guides and overflow say nothing of the gap column. Such a report fails.
set route_nets [lindex [regexp -all -inline {Routed nets: (\d+)} $route_log] end]
if {$route_nets ne ""} {
  utl::info FLW 947 "global route table over $route_nets routed nets"
}
if {[lindex [dict get $table Total] 1] == 0} {
  utl::error FLW 946 "the global route reads no demand, so the gap column is not measured"
}

# gap column between the bank 0 and bank 1 data macros, and the middle of each macro row
set block [ord::get_db_block]
set rows [dict create]
set west_columns {}
set east_columns {}
foreach inst [$block getInsts] {
  if {[regexp {u_data_w(\d)_b(\d)[./]u_macro$} [$inst getName] -> way bank]} {
    set box [$inst getBBox]
    dict set rows $way [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$bank == 0} {
      lappend west_columns [$box xMax]
    } else {
      lappend east_columns [$box xMin]
    }
  }
}
if {[dict size $rows] != 4 || [llength $west_columns] != 4 || [llength $east_columns] != 4} {
  utl::error FLW 954 "expected 8 data macros in 4 rows and 2 banks"
}
set gap_west [tcl::mathfunc::max {*}$west_columns]
set gap_east [tcl::mathfunc::min {*}$east_columns]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 955 [format "gap column from x %.2f to %.2f um, %.2f um wide" \
  [expr {double($gap_west) / $dbu}] [expr {double($gap_east) / $dbu}] [expr {double($gap_east - $gap_west) / $dbu}]]

# tracks in the gap at each row middle, less those under supply wires or obstructions
set tech [[ord::get_db] getTech]
set layers {Metal2 Metal4}
set tracks [dict create]
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set half_pitch [expr {[$layer getPitch] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set grid_x {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x > $gap_west && $x < $gap_east} {
      lappend grid_x $x
    }
  }
  dict for {way y} $rows {
    set free 0
    foreach x $grid_x {
      set open 1
      foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$y >= $y1 && $y <= $y2 && $x > $x1 - $half_pitch && $x < $x2 + $half_pitch} {
          set open 0
          break
        }
      }
      incr free $open
    }
    dict set tracks $way $layer_name $free
  }
}

# guides crossing each row middle inside the gap
set crossings [dict create]
set layer_guides 0
set guides [open $guide_file]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5 || [lindex $line 4] ni $layers} {
    continue
  }
  incr layer_guides
  lassign $line x1 y1 x2 y2 layer
  set middle [expr {($x1 + $x2) / 2}]
  if {$middle <= $gap_west || $middle >= $gap_east} {
    continue
  }
  dict for {way y} $rows {
    if {$y1 <= $y && $y2 > $y} {
      dict incr crossings "$way $layer"
    }
  }
}
close $guides
if {$layer_guides == 0} {
  utl::error FLW 945 "no guides on [join $layers { or }] in $guide_file"
}

# routed wires crossing each row middle inside the gap, where the stage has them
set wires [dict create]
set routed_nets 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {$middle <= $gap_west || $middle >= $gap_east} {
      continue
    }
    dict for {way y} $rows {
      if {[$shape yMin] <= $y && [$shape yMax] > $y} {
        dict incr wires "$way $layer"
      }
    }
  }
}

set full_rows 0
dict for {way y} $rows {
  set words {}
  foreach layer $layers {
    set used [expr {[dict exists $crossings "$way $layer"] ? [dict get $crossings "$way $layer"] : 0}]
    set available [dict get $tracks $way $layer]
    if {$available == 0} {
      utl::error FLW 956 "no $layer tracks in the gap column at way $way"
    }
    if {$used > $available} {
      incr full_rows
    }
    set word [format "%s %d guides on %d tracks (%.0f%%)" $layer $used $available [expr {100.0 * $used / $available}]]
    if {$routed_nets > 0} {
      set routed [expr {[dict exists $wires "$way $layer"] ? [dict get $wires "$way $layer"] : 0}]
      append word [format ", %d wires routed (%.0f%%)" $routed [expr {100.0 * $routed / $available}]]
    }
    lappend words $word
  }
  utl::info FLW 951 [format "gap column at way %d, y %.2f um: %s" $way [expr {double($y) / $dbu}] [join $words "; "]]
}

# overflow: the whole route by GRT-0096, and the gap column by the congestion report
foreach layer [dict keys $table] {
  lassign [dict get $table $layer] resource demand usage overflow
  utl::info FLW 957 [format "global route %-7s resource %8d demand %8d usage %6s%% overflow %5d" \
    $layer $resource $demand $usage $overflow]
}
set edges 0
set total_overflow 0
set gap_edges 0
set gap_overflow [dict create Horizontal 0 Vertical 0]
set congestion [open $congestion_file]
while {[gets $congestion line] >= 0} {
  if {[regexp {violation type: (\S+) congestion} $line -> direction]} {
    continue
  }
  if {[regexp {congestion:(\d+)} $line -> amount]} {
    continue
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    incr edges
    incr total_overflow $amount
    set middle [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    if {$middle > $gap_west && $middle < $gap_east} {
      incr gap_edges
      dict incr gap_overflow $direction $amount
    }
  }
}
close $congestion
utl::info FLW 958 "congestion report: $total_overflow tracks of overflow on $edges gcell edges"
utl::info FLW 959 [format "gap column: %d tracks of overflow on %d gcell edges (vertical %d, horizontal %d)" \
  [expr {[dict get $gap_overflow Vertical] + [dict get $gap_overflow Horizontal]}] $gap_edges \
  [dict get $gap_overflow Vertical] [dict get $gap_overflow Horizontal]]

# limits
set gap_limit [expr {[info exists ::env(GAP_OVERFLOW_LIMIT)] ? $::env(GAP_OVERFLOW_LIMIT) : 0}]
set faults 0
if {$full_rows > 0} {
  utl::warn FLW 960 "$full_rows row and layer crossings use more guides than the gap has tracks"
  incr faults
}
if {[dict get $gap_overflow Vertical] + [dict get $gap_overflow Horizontal] > $gap_limit} {
  utl::warn FLW 961 "overflow in the gap column is over the limit of $gap_limit tracks"
  incr faults
}
if {$faults > 0} {
  utl::error FLW 962 "gap column: $faults faults"
}
utl::info FLW 963 "gap column: no faults"
