# attitude_engine, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 1.200 [get_clocks {clk host_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift selects the scan data pins and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift. In test mode each pin clears
# flops of both clocks directly, so a pin left free would be timed against the other clock's
# edge through the cross-clock bound below.
set_case_analysis 1 [get_ports {rst_n host_rst_n}]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every pin has 10 ns of the shift period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set host_edge [at_mean_arrival host_clk]

set host_inputs [get_ports {host_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set host_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set core_inputs [get_ports {rst_n dump_valid dump_data[*] nco_ready epoch_strobe state_ready scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {dump_ready nco_valid nco_data[*] state_valid state_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$host_edge -max 10.0 $host_inputs
set_input_delay {*}$host_edge -min 0.0 $host_inputs
set_output_delay {*}$host_edge -max 10.0 $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs

# No chain mixes the two clocks, and the functional paths between them still pass the register
# port's synchronizers and handshake. One core period bounds them and hold is not checked.
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
