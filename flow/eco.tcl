# ECO on the routed database: setup and limits on the slow corner's extracted wires, hold on the
# fast corner's, then the last router markers and antennas

source flow/settings.tcl
source flow/figures.tcl
load_corners 10_detail_route

set reports $out/reports
file mkdir $reports
set_dont_use $dont_use_cells
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/11_route_drc.rpt]

# The repair extracts one set of wires for both corners, so it runs once on the slow corner's
# capacitance for setup and once on the fast corner's for hold. With the LEF's via resistance and
# sign-off's Liberty, the flow reads slow setup within about 0.02 ns above sign-off on nearly every
# endpoint, so the 0.15 ns that sign-off must read takes a margin of 0.17 ns. Hold keeps the
# margin of the earlier stages.
set setup_margin 0.17
restore_cut_resistance
routed_repair [corner_rules slow] -rounds 3 -setup_margin $setup_margin -skip_hold \
    -repair_args {-skip_pin_swap} -route_args $route_args
set_ram_hold_margin
routed_repair [corner_rules fast] -rounds 3 -hold_margin $hold_margin -skip_design \
    -repair_args {-skip_pin_swap} -route_args $route_args

set markers [route_markers]
set wiring [wiring_faults]
set antennas [check_antennas -report_file $reports/11_antennas.rpt]
puts "After the ECO: $markers router markers, $wiring wiring faults, $antennas antenna violations"
set summary [open $reports/11_route_status.txt w]
puts $summary "route_markers $markers"
puts $summary "wiring_faults $wiring"
puts $summary "antenna_violations $antennas"
close $summary

# Figures against the constraints alone, as sign-off reads them
set_ram_hold_margin 0.0
extract_corners 11_eco
stage_figures 11_eco
save_stage 11_eco
