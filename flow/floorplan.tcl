# Floorplan

source flow/settings.tcl
set_thread_count $threads
read_views
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {microns} { expr {round($microns * $::dbu)} }
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Cell area with every flop already a scan flop
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getName] eq $plain_flop} { incr flops }
    }
}
set scan_area [expr {$flops * ([master_area $scan_flop] - [master_area $plain_flop])}]
set core_target [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# The outline was frozen with the RTL, from the same rule at 1.5:1 on whole rows and sites. A
# design that has grown past the ceiling must get a new outline on purpose.
set margin_x 4.80
set margin_y 7.56
set die_width $frozen_die_width
set die_height $frozen_die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set needed_area [expr {$cell_area + $scan_area + $macro_area}]
set start_utilization [expr {$needed_area / ($core_width * $core_height)}]
# Rounding to whole rows and sites may take up to half a row and half a site off the target
set rounding [expr {(3.78 * $core_width + 0.48 * $core_height) / 2}]
if {$needed_area / $utilization_ceiling > $core_width * $core_height + $rounding} {
    die [format "the design needs %.0f um2 of core at %.0f%%, more than the frozen %.2f x %.2f um" \
        [expr {$needed_area / $utilization_ceiling}] [expr {100 * $utilization_ceiling}] $core_width $core_height]
}
puts [format "Core target %.0f um2 at %.0f%%, frozen core %.0f um2, starting utilization %.1f%%" \
    $core_target [expr {100 * $utilization}] [expr {$core_width * $core_height}] [expr {100 * $start_utilization}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Signal tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros by role: master and a name key with its index
set roles {
    ACC0   RM_IHPSG13_1P_256x48_c2_bm_bist acc_ram   0
    ACC1   RM_IHPSG13_1P_256x48_c2_bm_bist acc_ram   1
    ACC2   RM_IHPSG13_1P_256x48_c2_bm_bist acc_ram   2
    ACC3   RM_IHPSG13_1P_256x48_c2_bm_bist acc_ram   3
    COV0   RM_IHPSG13_2P_256x32_c2_bm_bist cov_ram   0
    COV1   RM_IHPSG13_2P_256x32_c2_bm_bist cov_ram   1
    PRED   RM_IHPSG13_1P_256x64_c2_bm_bist pred_ram  {}
    NCO    RM_IHPSG13_1P_256x64_c2_bm_bist nco_ram   {}
    GEOM   RM_IHPSG13_1P_256x64_c2_bm_bist geom_ram  {}
    RESID0 RM_IHPSG13_1P_256x64_c2_bm_bist resid_ram 0
    RESID1 RM_IHPSG13_1P_256x64_c2_bm_bist resid_ram 1
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach {role master key index} $roles {
    set found {}
    foreach inst $macros {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string first $key $name] < 0} continue
        # The index follows the key, or stands ahead of it in a generate block
        set number ""
        if {![regexp "${key}\\\[?_?(\\d+)" $name -> number]} { regexp {(\d+)} $name -> number }
        if {$index ne {} && $number ne $index} continue
        lappend found $inst
    }
    if {[llength $found] != 1} {
        die "macro $role ($master, $key $index) matches [llength $found] instances"
    }
    set macro($role) [lindex $found 0]
}
if {[llength $macros] != [llength [array names macro]]} {
    die "[llength $macros] macros in the netlist, [llength [array names macro]] placed by role"
}

proc macro_size {role} {
    set master [$::macro($role) getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}
proc snap {value step} { expr {$step * round($value / $step)} }

# Puts a macro with its lower-left corner at x y, on the site and row grid
proc put_macro {role x y orient} {
    set inst $::macro($role)
    set x [expr {$::margin_x + [snap [expr {$x - $::margin_x}] 0.48]}]
    set y [expr {$::margin_y + [snap [expr {$y - $::margin_y}] 3.78]}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-7s %-32s %-3s at %9.2f %9.2f" $role [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# West column: pairs face each other across a room, backs touch between pairs
set west_order {ACC0 MX ACC1 R0 ACC2 MX ACC3 R0 RESID0 MX RESID1 R0 NCO MX}
set stack 0.0
foreach {role orient} $west_order { set stack [expr {$stack + [lindex [macro_size $role] 1]}] }
set west_room [expr {($core_height - $column_setback - $stack - 3 * $back_to_back_gap) / 4}]
# The residual room carries both residual RAMs' ports and the filter's reads of them out of its
# east mouth, and overflowed there with a quarter of the height, so it takes part of the NCO
# room's share
set west_shares {1.0 1.0 1.35 0.65}
set y [expr {$core_bottom + $column_setback}]
set west_rooms {}
foreach {role orient} $west_order {
    put_macro $role [expr {$core_left + $column_setback}] $y $orient
    set y [expr {$y + [lindex [macro_size $role] 1]}]
    if {$orient eq "MX"} {
        set height [expr {$west_room * [lindex $west_shares [llength $west_rooms]]}]
        lappend west_rooms [list $y [expr {$y + $height}]]
        set y [expr {$y + $height}]
    } else {
        set y [expr {$y + $back_to_back_gap}]
    }
}

# East column: lane room between the covariance banks, geometry room, north room
set east_order {COV0 MX COV1 R0 GEOM MX PRED MX}
set stack 0.0
foreach {role orient} $east_order { set stack [expr {$stack + [lindex [macro_size $role] 1]}] }
set east_share [expr {($core_height - $column_setback - $stack - $back_to_back_gap) / 4}]
# With GEOM and PRED facing one room, the ports of both turned into the spine at its mouth and
# overflowed there, so PRED faces the north-east room instead. The lane room takes 1.9 shares, the
# geometry room 1.1 and the north-east room the rest (1.0): with 1.7 shares the lane room held lane
# 0 and the filter control, and lane 1 went to the geometry room, away from COV1 (release 1.1).
# With 2.0 or 2.1 shares the smaller geometry or north-east room overflowed at its mouth.
set east_gaps [list [expr {1.9 * $east_share}] $back_to_back_gap [expr {1.1 * $east_share}]]
set y [expr {$core_bottom + $column_setback}]
set east_rooms {}
foreach {role orient} $east_order gap [concat $east_gaps 0] {
    set width [lindex [macro_size $role] 0]
    put_macro $role [expr {$core_right - $column_setback - $width}] $y $orient
    set y [expr {$y + [lindex [macro_size $role] 1]}]
    if {$orient eq "MX" && $gap > 0} { lappend east_rooms [list $y [expr {$y + $gap}]] }
    set y [expr {$y + $gap}]
}
lappend east_rooms [list $y $core_top]

# Rows stay clear of the macros by their halo, and the slivers beside the columns go
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 30

# Pins: dump link into the lower-middle accumulator room, NCO link from the north-west room, state
# link from the lane room, everything else on the north edge over the spine
proc span {room} { format "%.0f-%.0f" {*}$room }
# Split over two rooms, the dump link ran between them in the strip west of the RAM column,
# which overflowed
set dump_room [lindex $west_rooms 1]
set nco_room [lindex $west_rooms 3]
set lane_room [lindex $east_rooms 0]
set west_inner [expr {$core_left + $column_setback + [lindex [macro_size NCO] 0]}]
set east_inner [expr {$core_right - $column_setback - [lindex [macro_size PRED] 0]}]
set north_span [list $west_inner $east_inner]

set dump_pins {}
set nco_pins {}
set state_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match dump_* $name]} {
        lappend dump_pins $name
    } elseif {[string match nco_* $name]} {
        lappend nco_pins $name
    } elseif {[string match state_* $name]} {
        lappend state_pins $name
    } else {
        lappend north_pins $name
    }
}

# Every pin stands where release 1.0 placed it, so that the block drops into the chip's floorplan
# where 1.0 stood. flow/pins.txt holds those positions, which place_pins gave within the regions
# below (scripts/pin_table.py wrote it from the final DEF of release 1.0). Each pin is checked
# against its region before it is placed.
set regions [dict create]
foreach name $dump_pins { dict set regions $name [list left $dump_room] }
foreach name $nco_pins { dict set regions $name [list left $nco_room] }
foreach name $state_pins { dict set regions $name [list right $lane_room] }
foreach name $north_pins { dict set regions $name [list top $north_span] }
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set table [open flow/pins.txt]
set placed 0
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y width height
    if {![dict exists $regions $name]} { die "flow/pins.txt names $name, which is no signal port" }
    lassign [dict get $regions $name] side span
    lassign $span low high
    switch $side {
        left { set inside [expr {$x < 1.0 && $y >= $low && $y <= $high}] }
        right { set inside [expr {$x > $die_right - 1.0 && $y >= $low && $y <= $high}] }
        top { set inside [expr {$y > $die_top - 1.0 && $x >= $low && $x <= $high}] }
    }
    if {!$inside} { die "pin $name at $x $y lies outside its $side region" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    dict unset regions $name
    incr placed
}
close $table
if {[dict size $regions]} { die "flow/pins.txt has no position for [dict keys $regions]" }
puts "Placed $placed pins from flow/pins.txt"

# Outline record for the checks and the documents
set record [open $out/floorplan.txt w]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "scan_area_um2 %.1f" $scan_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "flops %d" $flops]
puts $record [format "core_left_um %.2f" $core_left]
puts $record [format "core_bottom_um %.2f" $core_bottom]
puts $record [format "core_width_um %.2f" $core_width]
puts $record [format "core_height_um %.2f" $core_height]
puts $record [format "die_width_um %.2f" $die_width]
puts $record [format "die_height_um %.2f" $die_height]
puts $record [format "utilization_target %.3f" $utilization]
puts $record [format "core_target_um2 %.1f" $core_target]
foreach role [lsort [array names macro]] {
    set inst $macro($role)
    set box [$inst getBBox]
    puts $record [format "macro %s %s %s %.2f %.2f %.2f %.2f" $role [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $record
puts [format "Core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" $core_width $core_height \
    [expr {$core_width * $core_height}] $die_width $die_height]

save_stage 2_floorplan
