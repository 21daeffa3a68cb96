set build $::env(CHANNEL_BUILD)
read_db $build/cts.odb
source flow/ldm_channel/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/ldm_channel.func.sdc
file mkdir $build/reports

# routing layers
# Metal2 and Metal3 are derated only this far, because 0.45 and 0.35 still overflowed at the south
# end of the north channel.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# global route
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt \
  -allow_congestion -verbose
set initial_log [utl::teeStringEnd]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# repair on global-route parasitics
# Repair puts buffers of long nets over a macro that they cross on Metal5. The legalizer gets room to
# move them off the macro, which is up to 166 rows high.
repair_design
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental

# repair rounds at global route
set global_log $initial_log
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  global_route -start_incremental
  detailed_placement -max_displacement {1000 200}
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_round$round.rpt
  append global_log [utl::teeStringEnd]
}
puts "repair rounds at global route: [expr {$round - 1}]"

estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/grt_slack.rpt
report_tns -max >> $build/reports/grt_slack.rpt
report_worst_slack -min >> $build/reports/grt_slack.rpt
report_tns -min >> $build/reports/grt_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $build/reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/grt_hold.rpt

# Detailed routing starts only without overflow and with setup within 0.6 ns, because setup on this
# kit reads about that much worse at global route than once the layout is extracted.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[regexp {GRT-0115} $global_log] || $setup_slack < -0.6 || $hold_slack < -0.05} {
  write_db $build/grt.odb
  error [format "global route not fit for detailed routing: %s, setup %.3f ns, hold %.3f ns" \
    [expr {[regexp {GRT-0115} $global_log] ? "overflow" : "no overflow"}] $setup_slack $hold_slack]
}

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
write_db $build/grt.odb

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# antenna rounds on the routed nets
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/route_antenna.rpt

# fill
# Decap cells stay out, because on this kit they are clean only when placed before detailed routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db $build/route.odb

# reports on extracted parasitics
source flow/layout_procs.tcl
extract_corners $build/route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}
check_routed_nets [ord::get_db_block] $build/reports/route_annotation.rpt
report_worst_slack -max > $build/reports/route_slack.rpt
report_tns -max >> $build/reports/route_slack.rpt
report_worst_slack -min >> $build/reports/route_slack.rpt
report_tns -min >> $build/reports/route_slack.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/route_hold_$corner.rpt
}
report_clock_skew -setup -scenes slow >> $build/reports/route_slack.rpt
report_clock_skew -hold -scenes fast >> $build/reports/route_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.rpt
