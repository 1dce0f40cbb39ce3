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

close $report
if {$failures} { die "insertion delay over $limit ns on $failures clocks" }
