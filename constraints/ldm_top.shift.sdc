source /opt/signoff/sdc.tcl

# shift clocks, 25 MHz on both clock ports
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# Both are held at 1 for the whole mode. Every flop then takes its scan input, the clock gates are open
# and the reset ports reach the flops around their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# boundary electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# scan chains
# Chains 0 to 7 run through the core domain and the partitions, chains 8 and 9 through the hclk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_inputs [get_ports {scan_in[8] scan_in[9]}]
set fabric_scan_outputs [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$core_edge -max 16.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 16.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max 16.0 $fabric_scan_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_scan_inputs
set_output_delay {*}$fabric_edge -max 16.0 $fabric_scan_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_scan_outputs

# core domain ports, still clocked during shift
set core_inputs [get_ports {core_rst_n cell*_data[*] cell*_valid core_llr_ready enh_llr_ready dec_data[*] dec_tag[*] dec_valid}]
set core_outputs [get_ports {cell*_ready core_llr_data[*] core_llr_tag[*] core_llr_valid enh_llr_data[*] enh_llr_tag[*] enh_llr_valid dec_ready}]
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# fabric domain ports, still clocked during shift
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric_edge -max 16.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 16.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# clock domain crossings
# Every crossing keeps its functional bound. The two shift clocks have no fixed phase, and the timer
# still checks the D pins of the scan flops with scan_en held.

# apply request, a level taken by the bridge's ldm_sync
set request_sync [get_pins -hierarchical {*u_request_sync.first_stage*/D}]
set_max_delay 11.574 -ignore_clock_latency -to $request_sync
set_false_path -hold -to $request_sync

# acknowledge and status levels, each taken by its own ldm_sync
set status_sync [get_pins -hierarchical {*u_acknowledge_sync.first_stage*/D *u_applied_sync.first_stage*/D *u_mark_error_sync.first_stage*/D}]
set_max_delay 20.0 -ignore_clock_latency -to $status_sync
set_false_path -hold -to $status_sync

# core reset state, a level read through its own ldm_sync
set core_state_sync [get_pins -hierarchical {*u_core_running_sync.first_stage*/D}]
set_max_delay 20.0 -ignore_clock_latency -to $core_state_sync
set_false_path -hold -to $core_state_sync

# staging words, held while the request is high and read after the synchronized request
set staging [get_cells -hierarchical {*u_ahb_regs.gen_staging*word_value*}]
set_max_delay 11.574 -ignore_clock_latency -from $staging -to [get_clocks core_clk]
set_false_path -hold -from $staging -to [get_clocks core_clk]
