# Fillers, detailed routing on Metal1 to Metal5, antenna and wiring checks

source flow/settings.tcl
source flow/figures.tcl
load_corners 9_global_route

set reports $out/reports
file mkdir $reports

# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get plain fillers only
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $reports/10_route_drc.rpt -verbose 1

set markers [route_markers]
puts "Router markers left: $markers"
set wiring [wiring_faults]
puts "Wiring faults: $wiring"
set antennas [check_antennas -report_file $reports/10_antennas.rpt]
puts "Antenna violations: $antennas"

set summary [open $reports/10_route_status.txt w]
puts $summary "route_markers $markers"
puts $summary "wiring_faults $wiring"
puts $summary "antenna_violations $antennas"
close $summary

# Timing on extracted wires
extract_corners 10_detail_route
stage_figures 10_detail_route
save_stage 10_detail_route
