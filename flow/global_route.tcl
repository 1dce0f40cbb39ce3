# Global route, repair on the routes, antenna repair

source flow/settings.tcl
source flow/figures.tcl
load_corners 8_cts

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set reports $out/reports
file mkdir $reports


# The route is judged on its overflow here rather than stopped, so that the report is written.
# The router names every gcell edge over capacity; a route without that line has none.
proc route_overflow {arguments} {
    with_output_to_variable text [list global_route -allow_congestion {*}$arguments]
    puts -nonewline $text
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> edges tracks]} {
        return $tracks
    }
    if {![regexp {global_route: wall} $text]} { die "global route printed no summary" }
    return 0
}
# Headroom for later ECOs: the overflow with 15% of the tracks held back is measured and recorded
set_global_routing_layer_adjustment Metal2-Metal5 0.15
set headroom_overflow [route_overflow [list -congestion_report_file $reports/9_congestion_headroom.rpt]]
puts "Overflow with 0.15 of the tracks held back: $headroom_overflow tracks"

# The route itself holds nothing back. With 0.15, and still with 0.05, the spine beside the west
# end of the COV1 and GEOM stack overflows, where the state vector leaves the geometry room for
# the lanes and the register port, and the detailed router closes the full-capacity routes.
set route_adjustment 0.0
set_global_routing_layer_adjustment Metal2-Metal5 $route_adjustment
set overflow [route_overflow [list -congestion_report_file $reports/9_congestion.rpt]]
if {$overflow > 0} { die "global route leaves $overflow tracks of overflow, see $reports/9_congestion.rpt" }
set status [open $reports/9_route_overflow.txt w]
puts $status "headroom_adjustment 0.15"
puts $status "headroom_overflow_tracks $headroom_overflow"
puts $status "route_adjustment $route_adjustment"
close $status

estimate_parasitics -global_routing
puts [format "Routed before repair: slow WNS %.3f ns, fast hold %.3f ns" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]

global_route -start_incremental
repair_limits
repair_timing -setup -skip_pin_swap -max_passes 5
repair_timing -recover_power 100
repair_hold
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 20
set antennas [check_antennas -report_file $reports/9_antennas.rpt]
puts "Antenna violations after repair: $antennas"
check_placement -verbose

estimate_parasitics -global_routing
stage_figures 9_global_route
save_stage 9_global_route
