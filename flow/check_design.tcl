# Design checks on a saved stage: constraints in one mode, macro legality and supplies
# Environment: CHECK_STAGE (database name), CHECK_SDC and CHECK_PLACED (1 once legal)

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
load_stage $stage $sdc
set block [ord::get_db_block]
set faults 0
proc fault {message} {
    global faults
    puts "FAULT: $message"
    incr faults
}

# Every endpoint timed, every port with its delay, every register clocked, no loop
with_output_to_variable report {check_setup -verbose}
puts -nonewline $report
foreach line [split $report \n] {
    if {[string match *Warning* $line] || [string match *WARNING* $line]} { fault "$sdc: $line" }
}

# Macros inside the core, on the manufacturing grid, turned R0 or MX, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fault "macro $name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MX}} { fault "macro $name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fault "macro $name is off the manufacturing grid" }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
            fault "macro $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $boxes] != 55} { fault "[expr {[llength $boxes] / 5}] macros, the plan has 11" }

# Every supply pin on a supply net, each net in one piece
if {[$block findNet VDD] ne "NULL"} {
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    # Before legal placement the cells are off their rails, so only the grid itself is checked
    set scope [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$scope} message]} { fault "supply $net: $message" }
    }
}

if {$faults} { die "$faults faults in $stage with $sdc" }
puts "Checks of $stage with $sdc: clean"
