source flow/ldm_top/setup.tcl
source flow/layout_procs.tcl
source flow/ldm_top/route_procs.tcl
read_scene_libraries
read_db $build/timing_eco.odb
set_dont_use $never_added
set_max_fanout 8 [current_design]
file mkdir $build/reports
set block [ord::get_db_block]

# electrical margin on the timing ECO's own extraction
# The timing ECO's reroute lengthens some nets after its electrical repair, and one register output
# came out at 300.8 fF against its 300 fF limit at sign-off, while the flow's report of the same
# extraction listed no miss (run T19). Pins within 3% of a slew or capacitance limit are repaired here
# and their nets routed again. This runs in a session of its own, because extraction drops the
# router's patches from the database in memory.
read_scenes $build/timing_eco
report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4 > $build/reports/margin_before.rpt
set near [lindex [extracted_misses $build/reports/margin_before.rpt 0.03] 0]
puts "margin: [llength $near] slew and capacitance pins over or within 3% of their limits"

if {[llength $near]} {
  routed_repair_setup $block
  set before [snapshot_nets $block]
  set guides [save_guides $block]
  routing_view
  global_route -start_incremental
  timing_view

  remove_fillers
  repair_extracted_electrical $build/reports/margin_before.rpt margin 0.03
  detailed_placement
  check_placement

  reroute_changed $block $before $guides margin
}

write_db $build/margin.odb

# reports on the same extraction as sign-off's
routed_reports $block margin
