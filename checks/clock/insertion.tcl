# Clock insertion delay from each clock port to the register clock pins

source checks/clock/layout.tcl

set limit $::env(MAX_INSERTION_NS)
set report [open_report]
say $report "layout $def_file, $parasitics, slow corner, late arrivals with derate"
set failures 0

foreach clock {clk host_clk} {
    lassign [register_clock_pins $clock] flops rams
    set worst_time 0.0
    set worst_pin ""
    foreach group {flops rams} {
        set times {}
        foreach pin [set $group] {
            lassign [clock_arrival $pin $clock] early late
            lappend times $late
            if {$late > $worst_time} { set worst_time $late; set worst_pin [get_full_name $pin] }
        }
        if {![llength $times]} continue
        say $report [format "%-8s %-5s %5d pins  min %.3f  mean %.3f  max %.3f ns" $clock $group [llength $times] \
            [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
    say $report [format "%-8s latest %s at %.3f ns (limit %.3f ns)" $clock $worst_pin $worst_time $limit]
    if {$worst_time > $limit} { incr failures }
}

# The specification plans 0.6 ns to the root gates; the tree builder balances short branches by
# delaying their root gates instead, so their arrival is reported, for information
set arrivals {}
foreach pin [get_pins u_clock_control.g_gate*.u_gate.u_cell/CLK] {
    lappend arrivals [lindex [clock_arrival $pin clk] 1]
}
if {[llength $arrivals] != 15} { die "found [llength $arrivals] root gate clock pins, not 15" }
say $report [format "clk      root gates 15 pins  min %.3f  mean %.3f  max %.3f ns, for information" \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]

close $report
if {$failures} { die "insertion delay over $limit ns on $failures clocks" }
