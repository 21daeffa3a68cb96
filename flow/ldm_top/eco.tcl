source flow/ldm_top/setup.tcl
source flow/layout_procs.tcl
source flow/ldm_top/route_procs.tcl
read_scene_libraries
read_db $build/route.odb
set_dont_use $never_added
set_max_fanout 8 [current_design]
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# extracted parasitics of the routed database
# They come from the routing stage, because extraction here would drop the router's patches from the
# database that is routed again.
read_scenes $build/route
report_worst_slack -max > $build/reports/eco_before.rpt
report_worst_slack -min >> $build/reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco_before.rpt

# routing layers and the global route's view of the clock nets, as in the routing stage
routed_repair_setup $block
# guides kept for untouched nets
set before [snapshot_nets $block]
set guides [save_guides $block]
routing_view
global_route -start_incremental
timing_view

# top sinks against the partitions
source flow/clock_procs.tcl
set channels [instances_of ldm_channel]
set model_mean [dict get [read_latency_model slow] mean]

# root segment on extracted parasitics
# Root buffers are removed or added until the partitions' mean insertion is within half a buffer of
# CLOCK_INSERTION_NS. Every sink shares the segment, so the skew does not change.
set root_chain [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clock_root_buffer_* [$inst getName]]} continue
  $inst getName
}]]
set root_first [$block findInst [lindex $root_chain 0]]
set root_delay [expr {[clock_arrival [get_pins [$root_first getName]/X] slow] - [clock_arrival [get_pins [$root_first getName]/A] slow]}]
set root_error [expr {[pin_arrival slow] + $model_mean - $::env(CLOCK_INSERTION_NS)}]
set root_change [expr {-round($root_error / $root_delay)}]
if {$root_change < 0} {
  set removed [lrange [lreverse $root_chain] 0 [expr {min(-$root_change, [llength $root_chain] - 1) - 1}]]
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
} elseif {$root_change > 0} {
  set location [lmap c [$root_first getLocation] { expr {$c / double($dbu)} }]
  for {set i 0} {$i < $root_change} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net core_clk -buffer_name clock_root_eco -net_name clock_root_eco \
      -location $location
  }
}
puts [format "eco: root segment %+d buffers of %.3f ns, partition mean insertion %.3f ns before, target %.3f ns" \
  $root_change $root_delay [expr {$root_error + $::env(CLOCK_INSERTION_NS)}] $::env(CLOCK_INSERTION_NS)]
set target [expr {[pin_arrival slow] + $model_mean}]
set top_tap_net [$block findNet clock_top_tap]
set top_paths [tree_paths $top_tap_net [list [[$top_tap_net getFirstOutput] getInst]]]
set pads {}
pad_early_branches $top_paths $target sg13g2_buf_2 0.12
puts [format "eco: %d clock buffers ahead of early branches, target %.3f ns at slow" [llength $pads] $target]

# repair
# Setup is repaired in mode func with scan_en at 0, as sign-off times it, and hold in both modes.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# removal at the asynchronous reset pins
# Hold repair ignores removal checks, so a delay cell goes in at each reset pin that misses (run T5).
for {set round 1} {$round <= 3} {incr round} {
  set misses [find_timing_paths -path_delay min -path_group asynchronous -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]
  if {![llength $misses]} break
  foreach miss $misses {
    set pin [get_property $miss endpoint]
    set location [lmap c [[[sta::sta_to_db_pin $pin] getInst] getLocation] { expr {$c / double($dbu)} }]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -buffer_name reset_delay \
      -net_name reset_delay_net -location $location
  }
  puts "eco: removal round $round, [llength $misses] reset pins delayed"
}
detailed_placement
check_placement

# reroute what changed
reroute_changed $block $before $guides eco

write_db $build/eco.odb

# reports after the repair, on the same extraction as sign-off's
routed_reports $block eco
