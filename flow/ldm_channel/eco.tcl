set build $::env(CHANNEL_BUILD)
read_db $build/route.odb
source flow/ldm_channel/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/ldm_channel.func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports
set block [ord::get_db_block]

# extracted parasitics of the routed database
# They come from the routing stage, because extraction here would drop the router's patches from the
# database that is routed again.
source flow/layout_procs.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}
report_worst_slack -max > $build/reports/eco_before.rpt
report_worst_slack -min >> $build/reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco_before.rpt
set before [snapshot_nets $block]

# repair
remove_fillers
repair_design -slew_margin 10 -cap_margin 10

# Setup is repaired with scan_en held at 0, as sign-off times it. With scan_en free, the paths into
# the lockup latches borrow time at zero slack and stop the repair early (run P7).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement

# reroute what changed
set changed [destroy_changed_wires $block $before]
puts "eco: [llength $changed] nets to route again"

# Global routing is run again in full, because an incremental route left congested guides that the
# detailed router refused (DRT-0352). Nets that kept their wires are not routed again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/eco_antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db $build/eco.odb

# reports after the repair
extract_corners $build/eco
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_$corner.spef
}
check_routed_nets $block $build/reports/eco_annotation.rpt
report_worst_slack -max > $build/reports/eco_slack.rpt
report_tns -max >> $build/reports/eco_slack.rpt
report_worst_slack -min >> $build/reports/eco_slack.rpt
report_tns -min >> $build/reports/eco_slack.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
