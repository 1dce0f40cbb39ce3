# ECO on the routed database: timing, limits and hold on extracted wires, then the last router
# markers and antennas

source flow/settings.tcl
source flow/figures.tcl
load_corners 10_detail_route

set reports $out/reports
file mkdir $reports
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_*}

# Hold into the RAMs keeps the same margin as before the route. Sign-off times the slow corner
# with 1.12 times the nominal wire capacitance that this extraction gives, which made a weakly
# driven clock gate enable of the dump input 0.25 ns later there than here, so setup is
# repaired to 0.3 ns.
repair_routed_timing -rounds 3 -hold_margin 0.1 -setup_margin 0.3 \
    -repair_args {-skip_pin_swap} \
    -route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/11_route_drc.rpt]

set markers [finish_route]
set wiring [check_wiring]
set antennas [check_antennas -report_file $reports/11_antennas.rpt]
puts "After the ECO: $markers router markers, $wiring wiring faults, $antennas antenna violations"
set summary [open $reports/11_route_status.txt w]
puts $summary "route_markers $markers"
puts $summary "wiring_faults $wiring"
puts $summary "antenna_violations $antennas"
close $summary

extract_parasitics -for_timing
stage_figures 11_eco
save_stage 11_eco
