source flow/ldm_top/setup.tcl
source flow/ldm_top/route_procs.tcl
read_corners
read_db $build/cts.odb
source $platform/setRC.tcl
set_dont_use $never_added
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# antenna diodes at the partition edges
# The partition abstract has no antenna values, so check_antennas misses a long top net into or out of
# a partition. A diode goes beside each partition input and each gate that a partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master partition_diode_$::diodes]
  incr ::diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach channel [instances_of ldm_channel] {
  foreach iterm [$channel getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
puts "antenna diodes at the partition edges: $diodes"
detailed_placement
global_connect

# clock nets for the global route
# Only the port, root and h-tree nets keep the clock type during the global route, because the register
# trees on Metal5 and TopMetal1 overflowed TopMetal1.
set rule_nets [lmap net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set net
}]
set clock_nets {}
routing_view

# global route
# A first pass without overflow iterations checks the placement. The stage stops above
# ROUTE_OVERFLOW_LIMIT, because the iterations then ran for half an hour without converging.
utl::teeStringBegin
global_route -congestion_iterations 0 -congestion_report_file $build/reports/grt_congestion_first.rpt \
  -allow_congestion -verbose
set first_log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)} $first_log -> first_overflow]} {
  error "no congestion report from the first global route"
}
if {$first_overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  write_db $build/grt.odb
  error "global route overflow $first_overflow before its own iterations, above $::env(ROUTE_OVERFLOW_LIMIT)"
}
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt \
  -allow_congestion -verbose
set global_log [utl::teeStringEnd]

# constraints and clock nets back
set ::clock_tree_built 1
read_sdc $sdc
set_max_fanout 8 [current_design]
set clock_nets [sta::find_all_clk_nets]
foreach net $clock_nets {
  $net setSigType CLOCK
}
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
utl::teeStringBegin
end_incremental_route $build/reports/grt_congestion_repair.rpt
append global_log [utl::teeStringEnd]

# repair rounds at global route
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  end_incremental_route $build/reports/grt_congestion_round$round.rpt
  append global_log [utl::teeStringEnd]
}
puts "repair rounds at global route: [expr {$round - 1}]"

estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/grt_slack.rpt
report_tns -max >> $build/reports/grt_slack.rpt
report_worst_slack -min >> $build/reports/grt_slack.rpt
report_tns -min >> $build/reports/grt_slack.rpt
foreach corner {slow fast} {
  puts "global route, corner $corner: setup wns [format %.3f [sta::worst_slack -max -corner $corner]]\
    tns [format %.3f [sta::total_negative_slack -max -corner $corner]] hold wns [format %.3f [sta::worst_slack -min -corner $corner]]"
}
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

timing_view

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
write_db $build/grt.odb

# detailed route, the only step given more threads
set threads [thread_count]
set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# antenna rounds on the routed nets
source flow/layout_procs.tcl
antenna_rounds $block $build/reports/route_antenna route_diode timing_view $build/reports/route_drc.rpt
set_thread_count $threads
check_antennas -report_file $build/reports/route_antenna.rpt

# fill
# Decap cells stay out, because on this kit they are clean only when placed before detailed routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db $build/route.odb

# reports on extracted parasitics
extract_corners $build/route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}
check_routed_nets $block $build/reports/route_annotation.rpt
report_worst_slack -max > $build/reports/route_slack.rpt
report_tns -max >> $build/reports/route_slack.rpt
report_worst_slack -min >> $build/reports/route_slack.rpt
report_tns -min >> $build/reports/route_slack.rpt
foreach corner {slow fast} {
  puts "routed, corner $corner: setup wns [format %.3f [sta::worst_slack -max -corner $corner]]\
    tns [format %.3f [sta::total_negative_slack -max -corner $corner]] hold wns [format %.3f [sta::worst_slack -min -corner $corner]]\
    tns [format %.3f [sta::total_negative_slack -min -corner $corner]]"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.rpt
