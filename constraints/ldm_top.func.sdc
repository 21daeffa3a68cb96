source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 11.574 [get_ports core_clk]
set_clock_uncertainty -setup 0.347 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# test_mode only bypasses the reset synchronizers for scan, and is tied low in functional use.
set_case_analysis 0 [get_ports test_mode]

# scan enable
# Sign-off sets SCAN_EN to hold scan_en at 0. The flow leaves scan_en free so that hold repair also
# covers the shift paths through the scan flops.
if {[info exists ::env(SCAN_EN)]} {
  set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
}

# boundary electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# cell ports (north)
set cell_inputs [get_ports {cell*_data[*] cell*_valid}]
set_input_delay {*}$core_edge -max 6.4 $cell_inputs
set_input_delay {*}$core_edge -min 0.0 $cell_inputs
set_output_delay {*}$core_edge -max 6.4 [get_ports cell*_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cell*_ready]

# llr and decoder ports (south)
set decoder_inputs [get_ports {core_llr_ready enh_llr_ready dec_data[*] dec_tag[*] dec_valid}]
set decoder_outputs [get_ports {core_llr_data[*] core_llr_tag[*] core_llr_valid enh_llr_data[*] enh_llr_tag[*] enh_llr_valid dec_ready}]
set_input_delay {*}$core_edge -max 4.6 $decoder_inputs
set_input_delay {*}$core_edge -min 0.0 $decoder_inputs
set_output_delay {*}$core_edge -max 4.6 $decoder_outputs
set_output_delay {*}$core_edge -min 0.0 $decoder_outputs

# ahb-lite (south)
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric_edge -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# resets, test and scan ports (south)
# Chains 8 and 9 hold the hclk flops, so their scan ports are timed against hclk.
set core_controls [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_controls [get_ports {hresetn scan_in[8] scan_in[9]}]
set fabric_scan_outputs [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$core_edge -max 4.6 $core_controls
set_input_delay {*}$core_edge -min 0.0 $core_controls
set_output_delay {*}$core_edge -max 4.6 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max 4.6 $fabric_controls
set_input_delay {*}$fabric_edge -min 0.0 $fabric_controls
set_output_delay {*}$fabric_edge -max 4.6 $fabric_scan_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_scan_outputs

# apply request into the core domain
# The request is a level held until it is acknowledged, and only the first stage of its ldm_sync
# samples it. One core period bounds the wire so that the crossing latency stays fixed.
set request_sync [get_pins -hierarchical {*u_request_sync.first_stage*/D}]
set_max_delay 11.574 -ignore_clock_latency -to $request_sync
set_false_path -hold -to $request_sync

# acknowledge and status bits into the fabric domain
# Acknowledge, applied and mark error are separate levels, each sampled by its own ldm_sync in the hclk
# domain, so no two bits need to arrive together. One hclk period bounds the wire.
set status_sync [get_pins -hierarchical {*u_acknowledge_sync.first_stage*/D *u_applied_sync.first_stage*/D *u_mark_error_sync.first_stage*/D}]
set_max_delay 20.0 -ignore_clock_latency -to $status_sync
set_false_path -hold -to $status_sync

# core reset state into the fabric domain
# core_running is a level that changes only at a core reset, read through its own ldm_sync for CORE_STATE.
set core_state_sync [get_pins -hierarchical {*u_core_running_sync.first_stage*/D}]
set_max_delay 20.0 -ignore_clock_latency -to $core_state_sync
set_false_path -hold -to $core_state_sync

# staging registers read by the core domain
# The staging words are held while a channel's request is high, since writes to them then get an ERROR.
# The bridge and the reorder read them at least a core period after the request reaches its
# synchronizer, so one core period from the staging flops is enough.
set staging [get_cells -hierarchical {*u_ahb_regs.gen_staging*word_value*}]
set_max_delay 11.574 -ignore_clock_latency -from $staging -to [get_clocks core_clk]
set_false_path -hold -from $staging -to [get_clocks core_clk]

# scan enable in the flow
# While the flow leaves scan_en free it reaches both clock domains and the partitions, but it only
# switches at the tester's pace. The flow bounds it by the 40 ns shift period.
if {![info exists ::env(SCAN_EN)]} {
  set_max_delay 40.0 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# scan chain ends
# The ports are cut because the lockup latch still launches from its clock pin, which case analysis
# does not stop. With scan_en at 0 the AND ahead of the latch holds scan_out low, and the top testbench
# checks this in every functional run. The ports are timed in mode shift.
set_false_path -to [get_ports {scan_out[*]}]

# scan chain links between the partitions
# The links from each partition's scan_out are cut in this mode. With scan_en low the partition holds
# scan_out constant, but its Liberty view carries no case analysis. The links are timed in mode shift,
# and flat in both modes.
set_false_path -through [get_pins {u_channel*/scan_out[*]}]
