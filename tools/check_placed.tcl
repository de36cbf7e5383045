# laypnr -exit tools/check_placed.tcl; inputs come from the environment that tools/flow.mk sets
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults 0
proc fault {text} {
    global faults
    puts "fault: $text"
    incr faults
}

# constraints: every endpoint, input and output timed, no loop left open
set report $::env(PLACED_DIR)/check_setup.txt
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts $findings
    fault "check_setup is not clean"
}

# macros: placed and fixed, on the manufacturing grid, inside the core and apart
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx % $grid || $lly % $grid} {
        fault "macro $name at ($llx $lly) is off the manufacturing grid"
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    foreach {other olx oly oux ouy} $boxes {
        if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
            fault "macro $name overlaps $other"
        }
    }
    lappend boxes $name $llx $lly $urx $ury
}
if {![llength $boxes]} {
    fault "no macro is placed"
}

# supplies: every supply pin on a supply net, and each grid in one piece with the macros it feeds;
# cells are not yet on their rows, so the grid is checked as at the floorplan
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fault "grid $net: $message"
    }
}

# the placed design for the later checks
write_def $::env(PLACED_DIR)/[$block getName].def
write_verilog $::env(PLACED_DIR)/[$block getName].v

if {$faults} {
    puts "placed: $faults faults"
    exit 1
}
puts "placed: [llength [$block getInsts]] instances, [expr {[llength $boxes] / 5}] macros, constraints, macros and supplies clean"
