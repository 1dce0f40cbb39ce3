# attitude_engine, functional mode (tracking, register port and MBIST)

# Clocks
create_clock -name clk -period 7.30 [get_ports clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.219 [get_clocks clk]
set_clock_uncertainty -setup 0.600 [get_clocks host_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan and test controls are held low in this mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are active only with test_mode low
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set host_edge [at_mean_arrival host_clk]

# Dump and NCO links, epoch strobe
set west_inputs [get_ports {dump_valid dump_data[*] nco_ready epoch_strobe}]
set west_outputs [get_ports {dump_ready nco_valid nco_data[*]}]
set_input_delay {*}$core_edge -max 2.9 $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs
set_output_delay {*}$core_edge -max 2.9 $west_outputs
set_output_delay {*}$core_edge -min 0.0 $west_outputs

# State link
set_input_delay {*}$core_edge -max 4.0 [get_ports state_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports state_ready]
set_output_delay {*}$core_edge -max 4.0 [get_ports {state_valid state_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {state_valid state_data[*]}]

# Register port
set host_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$host_edge -max 9.0 $host_inputs
set_input_delay {*}$host_edge -min 0.0 $host_inputs
set_output_delay {*}$host_edge -max 9.0 $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs

# Test pins; chain 15 shifts on host_clk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 2.9 $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max 2.9 $core_test_outputs
set_output_delay {*}$core_edge -min 0.0 $core_test_outputs
set_input_delay {*}$host_edge -max 2.9 [get_ports {scan_in[15]}]
set_input_delay {*}$host_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$host_edge -max 2.9 [get_ports {scan_out[15]}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {scan_out[15]}]

# Resets
set_input_delay {*}$core_edge -max 2.9 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$host_edge -max 2.9 [get_ports host_rst_n]
set_input_delay {*}$host_edge -min 0.0 [get_ports host_rst_n]

# Reset pins assert asynchronously and are released through two-stage synchronizers. The first
# stage samples the release, so that path is bounded by one core period and has no hold check.
set first_stages [get_pins {u_core_reset.u_sync.stage1_q*/RESET_B u_host_reset.u_sync.stage1_q*/RESET_B}]
set_max_delay 7.3 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}] -to $first_stages
set_false_path -hold -from [get_ports {rst_n host_rst_n}] -to $first_stages

# The second stages are released by the same pins but take the first stage's reset value, so
# they are timed with the pins' input delays and carry no exception. Synthesis extends an
# exception on their clears to every clear behind the synchronizer and then infers no clock gate.

# Everything between the two clocks passes the register port's request and acknowledge
# synchronizers or is held stable by that handshake. A reset reaches the other domain only as
# that handshake's level falling. One core period bounds these paths and hold is not checked
# across them.
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
