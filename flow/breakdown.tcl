# Cells that the layout added after synthesis, by cause: hold buffers by endpoint class and by the
# corner that binds, clock cells by tree level and gate, rebuffers and limit buffers by unit

source flow/settings.tcl
set stage $::env(BREAKDOWN_STAGE)
load_corners $stage
extract_corners breakdown_$stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/reports/${stage}_breakdown.txt w]

proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return top
}
proc tally {table key area} {
    upvar $table counts
    if {![info exists counts($key)]} { set counts($key) {0 0.0} }
    lassign $counts($key) count sum
    set counts($key) [list [incr count] [expr {$sum + $area}]]
}
proc write_table {channel title table} {
    upvar $table counts
    puts $channel "\n$title"
    set total 0
    set total_area 0.0
    foreach key [lsort [array names counts]] {
        lassign $counts($key) count sum
        puts $channel [format "  %-52s %6d cells %10.0f um2" $key $count $sum]
        incr total $count
        set total_area [expr {$total_area + $sum}]
    }
    puts $channel [format "  %-52s %6d cells %10.0f um2" total $total $total_area]
}

# Endpoint class of a pin that ends a path
proc endpoint_class {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_property [$pin instance] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match RM_* $cell]} { return "RAM input" }
    if {[string match sg13g2_slgcp* $cell]} { return "clock gate enable" }
    if {$name eq "SCD"} { return "scan shift" }
    if {$name eq "RESET_B"} { return "reset" }
    return "flop to flop"
}

proc hold_slack {pin corner} {
    with_output_to_variable text [list report_checks -path_delay min -to $pin -corner $corner -format end -digits 3]
    if {[regexp -line {\s(-?[0-9.]+)\s+\(?(?:MET|VIOLATED)\)?\s*$} $text -> slack]} { return $slack }
    if {[regexp -line {(-?[0-9]+\.[0-9]+)\s*$} $text -> slack]} { return $slack }
    return ""
}

# Hold buffers: each counts toward the class of the first endpoint that it reaches, and toward
# the corner with the lower hold slack there
array set hold_cells {}
array set hold_corner {}
set unread 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set output [get_pins -of_objects [get_cells [string map {\\ \\\\} $name]] -filter "direction == output"]
    set endpoints [get_fanout -from $output -endpoints_only]
    if {![llength $endpoints]} { incr unread; continue }
    set pin [lindex $endpoints 0]
    set class [endpoint_class $pin]
    tally hold_cells $class [area_of $inst]
    set slow [hold_slack $pin slow]
    set fast [hold_slack $pin fast]
    if {$slow eq "" || $fast eq ""} { set corner unread } elseif {$fast <= $slow} { set corner fast } else { set corner slow }
    tally hold_corner "$class, $corner" [area_of $inst]
}
write_table $report "Hold buffers by endpoint class" hold_cells
write_table $report "Hold buffers by endpoint class and binding corner" hold_corner
puts $report "  hold buffers that reach no endpoint: $unread"

# Clock cells: level counts buffers and inverters from the root or from the nearest gate above
array set clock_level {}
array set clock_under {}
array set per_gate {}
proc walk {net level gate} {
    global clock_level clock_under per_gate
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[regexp {^sg13g2_(buf|inv)_} $master] && [regexp {^(clkbuf|clkload|clk_|clkinv)} [$inst getName]]} {
            set output [lindex [lmap term [$inst getITerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }] 0]
            tally clock_level "[lindex $gate 0], level [expr {$level + 1}]" [area_of $inst]
            tally clock_under [lindex $gate 0] [area_of $inst]
            if {[lindex $gate 1] ne ""} { tally per_gate [lindex $gate 1] [area_of $inst] }
            if {[$output getNet] ne "NULL"} { walk [$output getNet] [expr {$level + 1}] $gate }
        } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set kind [expr {[string match *u_clock_control* [$inst getName]] ? "under root gates" : "under inferred gates"}]
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} { walk $net 0 [list $kind [$inst getName]] }
        }
    }
}
foreach port {clk host_clk} {
    walk [[$block findBTerm $port] getNet] 0 [list "$port root branch" ""]
}
write_table $report "Clock buffers and inverters by branch and level" clock_level
write_table $report "Clock buffers and inverters by branch" clock_under
array set gates_by_count {}
foreach gate [array names per_gate] {
    lassign $per_gate($gate) count sum
    tally gates_by_count [format "gates with %2d tree cells below" $count] 0.0
}
write_table $report "Gates by the number of tree cells below them (area column unused)" gates_by_count

# Rebuffers and limit buffers by the unit of the endpoints they reach
array set rebuffers {}
array set limits {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match rebuffer* $name]} {
        set table rebuffers
    } elseif {[regexp {^(fanout|max_cap|load_slew|max_length|wire)\d} $name -> kind]} {
        set table limits
    } else continue
    set output [get_pins -of_objects [get_cells [string map {\\ \\\\} $name]] -filter "direction == output"]
    set endpoints [get_fanout -from $output -endpoints_only -only_cells]
    set unit [expr {[llength $endpoints] ? [unit_of [get_full_name [lindex $endpoints 0]]] : "none"}]
    if {$table eq "limits"} { set unit "$kind, $unit" }
    tally $table $unit [area_of $inst]
}
write_table $report "Rebuffers by the unit of their first endpoint" rebuffers
write_table $report "Limit buffers by kind and the unit of their first endpoint" limits
close $report
puts "Breakdown written to $out/reports/${stage}_breakdown.txt"
