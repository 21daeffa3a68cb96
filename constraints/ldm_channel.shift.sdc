source /opt/signoff/sdc.tcl

# shift clock, 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# scan_en is held at 1 so that only the shift paths through the scan inputs are timed.
set_case_analysis 1 [get_ports scan_en]

# boundary electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports, still clocked during shift
set other_inputs [get_ports {cell_data[*] cell_valid core_llr_ready enh_llr_ready tuple_bits[*] tuple_valid cfg_valid cfg_addr[*] cfg_data[*] core_rst_n}]
set other_outputs [get_ports {cell_ready core_llr_data[*] core_llr_bank core_llr_valid enh_llr_data[*] enh_llr_valid tuple_credit cfg_ready mark_error}]
set_input_delay {*}$outside -max 16.0 $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max 16.0 $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs
