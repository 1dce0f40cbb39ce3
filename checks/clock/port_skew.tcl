# Clock arrival at the port registers against the mean of their clock, and the RAM clock advance

source checks/clock/layout.tcl

set limit $::env(MAX_PORT_SKEW_NS)
set report [open_report]
say $report "layout $def_file, $parasitics, slow corner, arrivals midway between early and late"

# Arrival of every flop, by clock
set arrival {}
set clock_of {}
foreach clock {clk host_clk} {
    lassign [register_clock_pins $clock] flops rams
    set times {}
    foreach pin $flops {
        set time [mean [clock_arrival $pin $clock]]
        set name [get_full_name [$pin instance]]
        dict set arrival $name $time
        dict set clock_of $name $clock
        lappend times $time
    }
    set average($clock) [mean $times]
    say $report [format "%-8s mean arrival %.3f ns over %d flops" $clock $average($clock) [llength $times]]
}

# Port registers, with the clocks, scan, test and reset pins left out
set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|host_clk|scan_en|test_mode|rst_n|host_rst_n|scan_in\[\d+\])$} [get_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match {scan_out*} [get_name $port]]} { lappend outputs $port }
}
set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
set port_registers {}
set gates 0
foreach cell $port_cells {
    set name [get_full_name $cell]
    if {[dict exists $arrival $name]} {
        lappend port_registers $name
    } elseif {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
        incr gates
    }
}
set port_registers [lsort -unique $port_registers]
if {![llength $port_registers]} { die "no port registers found" }
say $report "[llength $port_registers] port registers on [llength $inputs] inputs and [llength $outputs] outputs, $gates clock gate enables from inputs not counted"

set failures {}
foreach clock {clk host_clk} {
    set worst 0.0
    set worst_name ""
    set count 0
    foreach name $port_registers {
        if {[dict get $clock_of $name] ne $clock} continue
        incr count
        set offset [expr {[dict get $arrival $name] - $average($clock)}]
        if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
        if {abs($offset) > $limit} { lappend failures [format "%s %+.3f ns" $name $offset] }
    }
    if {!$count} continue
    say $report [format "%-8s %4d port registers, farthest %+.3f ns from the mean (%s), limit %.3f ns" \
        $clock $count $worst $worst_name $limit]
}
foreach line [lrange $failures 0 19] { say $report "over the limit: $line" }

# The RAM clock runs ahead of the registers that drive its inputs and take its read data
say $report "RAM clock advance, for information"
set advances {}
set rams [lmap cell [get_cells *] { if {[is_block $cell]} { set cell } else continue }]
if {![llength $rams]} { die "no RAMs in the layout" }
foreach ram $rams {
    set name [get_full_name $ram]
    set clock_pin [get_pins $name/A_CLK]
    set clock_time [mean [clock_arrival $clock_pin clk]]
    set inputs [get_pins $name/* -filter "direction == input"]
    set data [get_pins $name/*_DOUT* -filter "direction == output"]
    set neighbours {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $data -endpoints_only -only_cells]] {
        set key [get_full_name $cell]
        if {[dict exists $arrival $key] && [dict get $clock_of $key] eq "clk"} { lappend neighbours [dict get $arrival $key] }
    }
    if {![llength $neighbours]} { die "no registers around $name" }
    set advance [expr {[mean $neighbours] - $clock_time}]
    lappend advances $advance
    say $report [format "  %-56s clock %.3f ns, %4d registers at %.3f ns, advance %.3f ns" \
        $name $clock_time [llength $neighbours] [mean $neighbours] $advance]
}
say $report [format "RAM advance %.3f to %.3f ns" [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]

close $report
if {[llength $failures]} { die "[llength $failures] port registers more than $limit ns from their clock's mean" }
