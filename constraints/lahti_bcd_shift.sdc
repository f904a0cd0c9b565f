# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift holds both test controls high, so the resets bypass their synchronizers and every flop loads from its chain
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

# ingest port
set llr_inputs [get_ports {llr_valid llr_data[*] llr_slot[*] llr_start llr_end}]
set_input_delay {*}$core_clock -max 3.3 $llr_inputs
set_input_delay {*}$core_clock -min 0.0 $llr_inputs

# result link
set_input_delay {*}$core_clock -max 4.1 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_first res_last res_data[*]}]
set_output_delay {*}$core_clock -max 4.1 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register_clock -max 8.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register_clock -max 8.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# scan port
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 3.3 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$register_clock -max 3.3 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 4.1 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$register_clock -max 4.1 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
# the tester holds both resets still while it shifts, and in functional mode they assert asynchronously,
# so their paths are bounded as in that mode and carry no hold check
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register port crossing
# no chain mixes the two clocks, and the functional crossing is a synchronized toggle handshake over held data,
# so each direction keeps the functional mode bound and has no hold check
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
