# Timing and clock figures of a layout stage, written to build/flow/reports

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc is_macro {inst} { string match RM_* [get_property $inst ref_name] }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Registers on port paths, the clock, scan and test controls and the resets aside
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk host_clk scan_en test_mode rst_n host_rst_n}} { lappend inputs $port }
    }
    set names {}
    foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] { lappend names [get_full_name $inst] }
    foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] { lappend names [get_full_name $inst] }
    lsort -unique [lsearch -all -inline -not $names {}]
}

# Latency at the clk registers, spread of the port registers around their mean, and how far each
# RAM clock pin runs ahead of the registers that drive its inputs or take its outputs
proc clock_figures {corner channel} {
    set arrival {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[is_macro [$pin instance]]} continue
        set time [pin_arrival $pin $corner]
        if {$time ne ""} { dict set arrival [get_full_name [$pin instance]] $time }
    }
    set times [dict values $arrival]
    set average [mean $times]
    set figures [dict create latency_min [tcl::mathfunc::min {*}$times] latency_max [tcl::mathfunc::max {*}$times] latency_mean $average]

    set worst 0.0
    set worst_name ""
    foreach name [port_registers] {
        if {![dict exists $arrival $name]} continue
        set offset [expr {[dict get $arrival $name] - $average}]
        if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
    }
    dict set figures port_offset $worst
    puts $channel [format "%s: register latency %.3f to %.3f ns, mean %.3f ns" $corner \
        [dict get $figures latency_min] [dict get $figures latency_max] $average]
    puts $channel [format "%s: port registers at most %+.3f ns from the mean (%s)" $corner $worst $worst_name]

    set advances {}
    foreach ram [get_cells * -filter "ref_name =~ RM_*"] {
        set name [get_full_name $ram]
        set clock [pin_arrival [get_pins $name/A_CLK] $corner]
        set neighbours {}
        set inputs [get_pins $name/A_* -filter "direction == input"]
        foreach inst [get_fanin -to $inputs -startpoints_only -only_cells] {
            set key [get_full_name $inst]
            if {[dict exists $arrival $key]} { lappend neighbours [dict get $arrival $key] }
        }
        foreach inst [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells] {
            set key [get_full_name $inst]
            if {[dict exists $arrival $key]} { lappend neighbours [dict get $arrival $key] }
        }
        set advance [expr {[mean $neighbours] - $clock}]
        lappend advances $advance
        puts $channel [format "%s: %-56s clock %.3f ns, %4d registers at %.3f ns, advance %.3f ns" \
            $corner $name $clock [llength $neighbours] [mean $neighbours] $advance]
    }
    dict set figures ram_advance_min [tcl::mathfunc::min {*}$advances]
    dict set figures ram_advance_max [tcl::mathfunc::max {*}$advances]
    return $figures
}

proc cell_count_area {} {
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
        incr cells
    }
    list $cells $area
}

# Setup and hold at both corners, electrical limits, cells and clock figures
proc stage_figures {stage} {
    global out
    set reports $out/reports
    file mkdir $reports
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay max -corner slow -group_path_count 500 -sort_by_slack -format end -slack_max 0 \
        > $reports/${stage}_failing.rpt
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 > $reports/${stage}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

    set summary [open $reports/${stage}_summary.txt w]
    foreach corner {slow fast} {
        set setup [worst_slack -max -scene $corner]
        set tns [total_negative_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        set hold_tns [total_negative_slack -min -scene $corner]
        puts $summary [format "%s_setup_wns_ns %.3f" $corner $setup]
        puts $summary [format "%s_setup_tns_ns %.3f" $corner $tns]
        puts $summary [format "%s_hold_wns_ns %.3f" $corner $hold]
        puts $summary [format "%s_hold_tns_ns %.3f" $corner $hold_tns]
        puts [format "%s %s: WNS %.3f ns, TNS %.3f ns, hold %.3f ns (TNS %.3f ns)" $stage $corner $setup $tns $hold $hold_tns]
    }
    lassign [cell_count_area] cells area
    puts $summary [format "std_cells %d" $cells]
    puts $summary [format "std_cell_area_um2 %.1f" $area]
    close $summary

    set clocks [open $reports/${stage}_clock.txt w]
    foreach corner {slow fast} {
        set figures [clock_figures $corner $clocks]
        puts [format "%s %s: latency %.3f to %.3f ns, port registers within %.3f ns, RAM advance %.3f to %.3f ns" \
            $stage $corner [dict get $figures latency_min] [dict get $figures latency_max] \
            [expr {abs([dict get $figures port_offset])}] [dict get $figures ram_advance_min] [dict get $figures ram_advance_max]]
    }
    close $clocks
}
