# Power grid and supply feeds

source flow/settings.tcl
load_stage 3_scan_swap

# Supply nets of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps run midway between two rails. A strap over a rail, or within about two rows
# of one, keeps pdngen from dropping stacked vias there and the rails lose their connection.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 143.64 -offset 43.47
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 37.8 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# RAMs: Metal5 across the supply pins, which stand on Metal4 along the pin edge
define_pdn_grid -name ram -macro -cells {RM_IHPSG13_.*} -halo 2.0 -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid ram -layer Metal5 -width 2.2 -pitch 11.2 -offset 3.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

# Supply pins are made at the feed points below, not at every strap end
pdngen -dont_add_pins

# Supply feeds on the outermost TopMetal2 straps: three of VDD on the north edge and two on the
# south, VSS the other way round, each net's points between the other's
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
proc top_straps {net} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            lappend straps [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
        }
    }
    lsort -integer -index 0 $straps
}
proc add_feed {net x y} {
    global block dbu
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net] $net]
        $bterm setIoType INOUT
        $bterm setSigType [[$block findNet $net] getSigType]
    }
    set pin [odb::dbBPin_create $bterm]
    set layer [[[ord::get_db] getTech] findLayer TopMetal2]
    set half [expr {round(3.0 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    $pin setPlacementStatus FIRM
}
set feeds {VDD {north {1 3 5} south {2 4}} VSS {north {2 4} south {1 3 5}}}
set record [open $out/power_sources.txt w]
dict for {net sides} $feeds {
    set straps [top_straps $net]
    if {[llength $straps] < 2} { die "$net has [llength $straps] TopMetal2 straps" }
    dict for {side sixths} $sides {
        set strap [expr {$side eq "north" ? [lindex $straps end] : [lindex $straps 0]}]
        foreach sixth $sixths {
            set x [expr {$die_width * $sixth / 6.0}]
            set y [expr {double([lindex $strap 0]) / $dbu}]
            puts $record [format "%s %s TopMetal2 %.2f %.2f" $net $side $x $y]
            add_feed $net $x $y
        }
    }
}
close $record

# Every supply pin on its net, each net in one piece
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
        die "supply $net: $message"
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            die "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
}


save_stage 4_grid
