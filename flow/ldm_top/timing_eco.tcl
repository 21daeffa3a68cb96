source flow/ldm_top/setup.tcl
source flow/layout_procs.tcl
source flow/ldm_top/route_procs.tcl
read_scene_libraries
read_db $build/closure.odb
set_dont_use $never_added
set_max_fanout 8 [current_design]
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# parasitics of the closure pass's own extraction
# The closure pass judges its clock buffers and repairs on estimates for the nets that it adds, and its
# hold repair missed by up to 0.33 ns once they were routed (run T17). This pass repairs what the
# extraction of the routed result shows.
read_scenes $build/closure
report_worst_slack -max > $build/reports/timing_eco_before.rpt
report_worst_slack -min >> $build/reports/timing_eco_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/reports/timing_eco_before.rpt

routed_repair_setup $block
set before [snapshot_nets $block]
set guides [save_guides $block]
routing_view
global_route -start_incremental
timing_view

source flow/clock_procs.tcl

# slow clock edges
# A leaf buffer whose registers still see edges over 0.2 ns at slow takes the next size, and a clock
# gate, which comes in one size only, gets a large buffer at its output. The h-tree buffers ahead of
# the partition pins are left alone, since they set the partitions' insertion.
set slow_drivers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.2} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver ne ""} {
    dict set slow_drivers [get_full_name $driver] $driver
  }
}

# The top's own sinks more than 0.2 ns after the partitions' mean sink are treated alike, since their
# leaf nets are the long ones.
set channels [instances_of ldm_channel]
set target [expr {[pin_arrival slow] + [dict get [read_latency_model slow] mean]}]
set top_tap_net [$block findNet clock_top_tap]
set late_sinks 0
foreach name [dict keys [tree_paths $top_tap_net [list [[$top_tap_net getFirstOutput] getInst]]]] {
  set pin [get_pins $name]
  if {[clock_arrival $pin slow] <= $target + 0.2} continue
  incr late_sinks
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver ne ""} {
    dict set slow_drivers [get_full_name $driver] $driver
  }
}
puts [format "timing_eco: %d top sinks over %.3f ns at slow" $late_sinks [expr {$target + 0.2}]]

# Sign-off holds every register on an AHB port path within 0.6 ns of their mean arrival, so the hclk
# sinks more than 0.45 ns after the mean are treated alike. Padding the earlier branches instead took
# 329 buffers among the staging registers, and detailed routing then stalled at about 120 shorts
# (run T18).
set fabric_sinks [lmap name [dict keys [tree_paths [$block findNet hclk]]] { get_pins $name }]
set fabric_before [arrival_figures $fabric_sinks slow]
set late_sinks 0
foreach pin $fabric_sinks {
  if {[clock_arrival $pin slow] <= [lindex $fabric_before 1] + 0.45} continue
  incr late_sinks
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver ne ""} {
    dict set slow_drivers [get_full_name $driver] $driver
  }
}
puts [format "timing_eco: hclk sinks %.3f %.3f %.3f ns at slow, %d over %.3f ns" {*}$fabric_before $late_sinks \
  [expr {[lindex $fabric_before 1] + 0.45}]]

set upsized 0
set gate_buffers 0
dict for {name driver} $slow_drivers {
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set master [[$inst getMaster] getName]
  set feeds_partition 0
  foreach iterm [[[sta::sta_to_db_pin $driver] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "core_clk"} {
      set feeds_partition 1
    }
  }
  if {!$feeds_partition && [string match *lgcp* $master]} {
    set location [lmap c [$inst getLocation] { expr {$c / double($dbu)} }]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name [get_nets -of_objects $driver]] \
      -buffer_name clock_gate_buffer -net_name clock_gate_net -location $location
    incr gate_buffers
    continue
  }
  if {$feeds_partition || ![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} {
    puts "timing_eco: $name ($master) left as it is"
    continue
  }
  replace_cell [get_cells -of_objects $driver] sg13g2_buf_[expr {$size * 2}]
  incr upsized
}
puts "timing_eco: [dict size $slow_drivers] clock drivers of slow edges or late sinks, $upsized upsized,\
  $gate_buffers clock gates buffered"
puts [format "timing_eco: hclk sinks then %.3f %.3f %.3f ns at slow" {*}[arrival_figures $fabric_sinks slow]]

# slew and capacitance on the extraction
repair_extracted_electrical $build/reports/timing_eco_before.rpt timing_eco

# repair
# Setup is repaired in mode func and hold in both modes, as in the ECO, each to 50 ps, which covers
# the gap between the flow's extraction and sign-off's.
remove_fillers
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# reroute what changed
reroute_changed $block $before $guides timing_eco

write_db $build/timing_eco.odb

# reports on the same extraction as sign-off's
routed_reports $block timing_eco
