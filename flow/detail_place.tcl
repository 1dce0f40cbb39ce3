# Detailed placement and placed timing

source flow/settings.tcl
load_stage 6_scan_stitch

set_routing_layers -signal $signal_layers
set_ram_clock_advance
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Sign-off wants a buffer at each port that switches, so the port buffers are kept from the
# buffer removal of timing repair
buffer_ports

# buffer_ports passes over ports under case analysis, so the scan and test controls get theirs here
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net $port -buffer_name ${port}_port -net_name ${port}_port
}

set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
    }
}
set_dont_touch [get_cells $port_buffers]

# scan_en and test_mode are held by case analysis in this mode, and their trees are built anyway
repair_limits
repair_timing -setup -skip_pin_swap -max_passes 5
# Area and power back on paths with slack, after each setup repair
repair_timing -recover_power 100

detailed_placement

# Legalization can move a cell far from where repair sized it, so repair once more on the legal places
estimate_parasitics -placement
repair_limits
repair_timing -setup -skip_pin_swap -max_passes 5
repair_timing -recover_power 100
detailed_placement
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -slack_max 0 > $reports/placed_failing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    incr cells
}
set summary [open $reports/placed_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" $setup]
puts $summary [format "setup_tns_ns %.3f" $tns]
puts $summary [format "hold_wns_ns %.3f" $hold]
puts $summary [format "std_cells %d" $cells]
puts $summary [format "std_cell_area_um2 %.1f" $area]
close $summary
puts [format "Placed: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d cells, %.0f um2" $setup $tns $hold $cells $area]

save_stage 7_detail_place
write_verilog $out/7_detail_place.v
