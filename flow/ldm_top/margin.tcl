source flow/ldm_top/setup.tcl
source flow/layout_procs.tcl
source flow/ldm_top/route_procs.tcl
source flow/clock_procs.tcl
read_scene_libraries
read_db $build/timing_eco.odb
set_dont_use $never_added
set_max_fanout 8 [current_design]
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

# slow clock edges
# A leaf net is routed as a signal net, because the global router keeps its clock layers for clock
# nets without register pins, and in the strip such a net ran up to 2.5 times its span (run T22).
# The buffer that drives a leaf net with an edge over 0.2 ns at slow moves to the centre of its
# registers, so that the net ahead of it takes the clock layers. Where the net ahead has registers
# too, the buffer is fed from the net ahead of that net's buffer instead, which keeps the number of
# buffers on the path. A new buffer at the registers added a stage and made an hclk port register
# 0.107 ns later (run T23), so it goes in only where no buffer can move.
set slow_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.2} {
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
puts "margin: [dict size $slow_nets] leaf nets with clock edges over 0.2 ns at slow"

proc buffer_loads_only {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm getIoType] eq "INPUT" && ![string match sg13g2_buf_* $master] && $master ne "sg13g2_antennanp"} {
      return 0
    }
  }
  return 1
}

proc driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

if {[llength $near] || [dict size $slow_nets]} {
  routed_repair_setup $block
  set before [snapshot_nets $block]
  set guides [save_guides $block]
  routing_view
  global_route -start_incremental
  timing_view

  remove_fillers
  if {[llength $near]} {
    repair_extracted_electrical $build/reports/margin_before.rpt margin 0.03
  }
  set feed_nets {}
  foreach name [dict keys $slow_nets] {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [centre_of $loads] x y
    set buffer [driving_buffer [sta::sta_to_db_net $net]]
    set feed NULL
    if {$buffer ne "NULL"} {
      set ahead [[$buffer findITerm A] getNet]
      set upper [driving_buffer $ahead]
      if {[buffer_loads_only $ahead]} {
        set feed $ahead
      } elseif {$upper ne "NULL" && [buffer_loads_only [[$upper findITerm A] getNet]]} {
        set feed [[$upper findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
      }
    }
    if {$feed ne "NULL"} {
      set master [$buffer getMaster]
      $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      puts [format "margin: %s, %d registers, %s moved to %.0f %.0f um, fed from %s" $name [llength $loads] \
        [$buffer getName] $x $y [$feed getName]]
    } else {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name clock_leaf -net_name clock_leaf_net \
        -location [list $x $y]
      set feed [sta::sta_to_db_net $net]
      puts [format "margin: %s, %d registers, buffer at %.0f %.0f um" $name [llength $loads] $x $y]
    }
    lappend feed_nets $feed
  }
  detailed_placement
  check_placement

  # routing as in reroute_changed, with the nets ahead of the new buffers on the clock layers
  set changed [destroy_changed_wires $block $before]
  puts "margin: [llength $changed] nets to route again"
  routing_view
  foreach net $feed_nets {
    $net setSigType CLOCK
  }
  end_incremental_route $build/reports/margin_congestion.rpt
  foreach net $feed_nets {
    set length 0
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
      dict set layers [[$guide getLayer] getName] 1
    }
    puts [format "margin: %s guides %.0f um on %s" [$net getName] [expr {$length / double($dbu)}] [dict keys $layers]]
  }
  detail_view
  puts "margin: own guides back on [restore_guides $block $guides] nets"

  set threads [thread_count]
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
  detailed_route -output_drc $build/reports/margin_drc.rpt -verbose 1
  antenna_rounds $block $build/reports/margin_antenna margin_diode detail_view $build/reports/margin_drc.rpt
  mend_open_nets $block $build/margin_mend detail_view $build/reports/margin_drc.rpt
  set_thread_count $threads
  check_antennas -report_file $build/reports/margin_antenna.rpt

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
  timing_view
}

write_db $build/margin.odb

# reports on the same extraction as sign-off's
routed_reports $block margin
