source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 11.574 [get_ports core_clk]
set_clock_uncertainty -setup 0.347 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {[info exists ::env(SCAN_EN)]} {
  # Sign-off sets SCAN_EN to hold scan_en at 0. The flow leaves scan_en free so that hold repair
  # also covers the shift paths through the scan flops.
  set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
}

# boundary electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
set outside [at_mean_arrival core_clk]

# cell port (north)
set cell_inputs [get_ports {cell_data[*] cell_valid}]
set_input_delay {*}$outside -max 6.944 $cell_inputs
set_input_delay {*}$outside -min 0.0 $cell_inputs
set_output_delay {*}$outside -max 6.944 [get_ports cell_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cell_ready]

# llr ports (south)
set llr_outputs [get_ports {core_llr_data[*] core_llr_bank core_llr_valid enh_llr_data[*] enh_llr_valid}]
set llr_inputs [get_ports {core_llr_ready enh_llr_ready}]
set_output_delay {*}$outside -max 6.944 $llr_outputs
set_output_delay {*}$outside -min 0.0 $llr_outputs
set_input_delay {*}$outside -max 6.944 $llr_inputs
set_input_delay {*}$outside -min 0.0 $llr_inputs

# tuple and configuration ports (south)
set tuple_cfg_inputs [get_ports {tuple_bits[*] tuple_valid cfg_valid cfg_addr[*] cfg_data[*]}]
set tuple_cfg_outputs [get_ports {tuple_credit cfg_ready mark_error}]
set_input_delay {*}$outside -max 6.944 $tuple_cfg_inputs
set_input_delay {*}$outside -min 0.0 $tuple_cfg_inputs
set_output_delay {*}$outside -max 6.944 $tuple_cfg_outputs
set_output_delay {*}$outside -min 0.0 $tuple_cfg_outputs

# reset and scan ports (south)
set control_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 6.944 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 6.944 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# scan chain ends in the flow
# Setup to scan_out is cut while the flow leaves scan_en free. Each chain ends in an AND with scan_en
# and a lockup latch, so scan_out is constant in functional mode, and its setup is timed in mode shift.
if {![info exists ::env(SCAN_EN)]} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
