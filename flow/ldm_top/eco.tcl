source flow/ldm_top/setup.tcl
read_db $build/route.odb
source $platform/setRC.tcl
set_dont_use $never_added
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# extracted parasitics of the routed database
# They come from the routing stage's SPEF, because extraction here would drop the router's patches
# from the database that is routed again.
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_worst_slack -max > $build/reports/eco_before.rpt
report_worst_slack -min >> $build/reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco_before.rpt

# nets and places before the repair
# A resized cell keeps its name and place but not its pin shapes, so the master counts too.
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$iterm getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_state $net]
  }
}

# top's sinks against the partitions on extracted parasitics
# Run T3's top sinks spread over 0.70 ns once routed, against 0.27 ns as estimated at the tree stage.
# Branches of the top's own tree that come earlier than the partitions' mean sink are padded as at the
# tree stage, in one pass.
source flow/ldm_top/clock_procs.tcl
set channels [instances_of ldm_channel]
set model_mean [dict get [read_latency_model slow] mean]
set target [expr {[pin_arrival slow] + $model_mean}]
set top_tap_net [$block findNet clock_top_tap]
set top_paths [tree_paths $top_tap_net [list [[$top_tap_net getFirstOutput] getInst]]]
set pads {}
pad_early_branches $top_paths $target sg13g2_buf_2 0.12
puts [format "eco: %d clock buffers ahead of early branches, target %.3f ns at slow" [llength $pads] $target]

# repair
# The margins cover sign-off's slow extraction, whose capacitance came out 12% over the nominal rules
# read here in the partition's runs. Setup is repaired with scan_en held at 0, as sign-off times the
# functional mode, because with scan_en free the paths into the lockup latches read zero slack and
# stop the repair early. Hold keeps 0.1 ns, because run T3's worst hold path read -0.006 ns here and
# -0.082 ns flat, and the padding above is balanced at the slow corner only.
remove_fillers
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# reroute what changed
# Wires stay wherever a net kept its pins and their cells stayed in place.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

# Global routing runs again in full, as in the routing stage: only the port, root and h-tree nets are
# of the clock type, and the h-tree's non-default rule is off for the global route and back on for
# the detailed route. The detailed router keeps the wires of every net that still has them. The route
# after antenna repair is a full one too, because the repair's own incremental route left congested
# guides that the detailed router refused (DRT-0352).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set clock_nets [sta::find_all_clk_nets]
set rule_nets [lmap net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set net
}]
proc route_again {} {
  foreach net [$::block getNets] {
    if {[regexp {^(core_clk|clock_root_.*|htree_.*)$} [$net getName]]} {
      $net setSigType CLOCK
    } elseif {[$net getSigType] eq "CLOCK"} {
      $net setSigType SIGNAL
    }
  }
  foreach net $::rule_nets {
    $net setNonDefaultRule NULL
  }
  global_route -congestion_iterations 50 -allow_congestion
  foreach net $::rule_nets {
    $net setNonDefaultRule [$::block findNonDefaultRule clock_double]
  }
  foreach net $::clock_nets {
    $net setSigType CLOCK
  }
  detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1
}

set threads [thread_count]
set_thread_count $::env(DETAILED_ROUTE_THREADS)
route_again
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  route_again
}
set_thread_count $threads
check_antennas -report_file $build/reports/eco_antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db $build/eco.odb

# reports after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
report_worst_slack -max > $build/reports/eco_slack.rpt
report_tns -max >> $build/reports/eco_slack.rpt
report_worst_slack -min >> $build/reports/eco_slack.rpt
report_tns -min >> $build/reports/eco_slack.rpt
foreach corner {slow fast} {
  puts "eco, corner $corner: setup wns [format %.3f [sta::worst_slack -max -corner $corner]]\
    tns [format %.3f [sta::total_negative_slack -max -corner $corner]] hold wns [format %.3f [sta::worst_slack -min -corner $corner]]"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
