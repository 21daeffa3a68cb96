source flow/ldm_top/setup.tcl
source flow/layout_procs.tcl
source flow/ldm_top/route_procs.tcl
source flow/clock_procs.tcl
read_scene_libraries
read_db $build/margin.odb
set_dont_use $never_added
set_max_fanout 8 [current_design]
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_scenes $build/margin

# insertion on the margin pass's extraction
# The closure pass pads the two early partition pins up to the late pair, and the top's padding was
# sized on estimates, so the routed tree comes out later than the cts stage's targets. In run T25 the
# partitions' latest sinks reached 5.234 ns and the top's latest 5.346 ns with the 5% late derate.
sta::worst_slack_cmd max
set channels [instances_of ldm_channel]
set model [read_latency_model slow]
set pins [lmap channel $channels { get_pins [$channel getName]/core_clk }]
set pin_times [lmap pin $pins { clock_arrival $pin slow }]
set partition_latest [expr {[tcl::mathfunc::max {*}$pin_times] + [dict get $model max]}]
set partition_earliest [expr {[tcl::mathfunc::min {*}$pin_times] + [dict get $model min]}]
set partition_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times] + [dict get $model mean]}]

set top_tap [$block findInst clock_top_tap_buffer]
set top_paths [tree_paths [[$top_tap findITerm X] getNet] [list $top_tap]]
set times {}
set below {}
dict for {name path} $top_paths {
  dict set times $name [clock_arrival [get_pins $name] slow]
  foreach node $path {
    dict lappend below [$node getName] $name
  }
}
set top_times [dict values $times]
puts [format "insertion: partition sinks %.3f %.3f %.3f ns, top sinks %.3f %.3f ns at slow" \
  $partition_earliest $partition_mean $partition_latest [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times]]

proc buffer_delay {buffer} {
  set name [$buffer getName]
  return [expr {[clock_arrival [get_pins $name/X] slow] - [clock_arrival [get_pins $name/A] slow]}]
}

# The buffer's loads go to the net ahead of it, and its own net goes with it.
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  lappend ::removed_nets $output
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# padding added above the top's early sinks
# A top sink earlier than the partitions' earliest sink gets one padding buffer ahead of the highest
# node whose sinks are all that early, so that the spread closes from the early side too. In run T26
# the earliest top registers, 0.07 ns ahead of the partitions, left the skew with the derates at
# 0.702 ns.
set pads {}
set padded {}
dict for {name path} $top_paths {
  if {[dict get $times $name] >= $partition_earliest} continue
  foreach node [lrange $path 1 end] {
    set sinks [dict get $below [$node getName]]
    if {[tcl::mathfunc::max {*}[lmap sink $sinks { dict get $times $sink }]] >= $partition_earliest} continue
    if {![dict exists $padded [$node getName]]} {
      dict set padded [$node getName] [llength $sinks]
    }
    break
  }
}
set early_nodes [dict keys $padded]

# padding taken out above the top's late sinks
# A top sink more than 0.05 ns after the partitions' latest sink loses the padding buffer nearest to it
# whose removal leaves every sink below that buffer no earlier than the partitions' earliest sink. The
# 0.05 ns is what the flat partition's sinks ran behind the latency model at the far instances (run
# T25). A buffer above more than 64 sinks
# stays, because it is shared by a whole bin of the spine or a large gate, and hold between bins was
# the tightest at the fast corner. Each removal is judged by the buffer's delay on the extraction.
set late_limit [expr {$partition_latest + 0.05}]
set bypassed {}
set late [lsort -real -decreasing -stride 2 -index 1 [dict filter $times script {name time} {
  expr {$time > $late_limit}
}]]
foreach {name time} $late {
  foreach node [lreverse [dict get $top_paths $name]] {
    if {[dict get $times $name] <= $late_limit} break
    set pad [$node getName]
    if {![string match clock_pad* $pad] || [dict exists $bypassed $pad]} continue
    set delay [buffer_delay $node]
    set sinks [dict get $below $pad]
    if {[llength $sinks] > 64} continue
    if {[tcl::mathfunc::min {*}[lmap sink $sinks { dict get $times $sink }]] - $delay < $partition_earliest} continue
    foreach sink $sinks {
      dict set times $sink [expr {[dict get $times $sink] - $delay}]
    }
    dict set bypassed $pad $node
    puts [format "insertion: %s bypassed, %.3f ns off %d sinks" $pad $delay [llength $sinks]]
  }
}
set top_latest [tcl::mathfunc::max {*}[dict values $times]]
puts [format "insertion: %d padding buffers out, top's latest sink %.3f ns at slow" [dict size $bypassed] $top_latest]

# shared root segment
# Every sink shares the root buffers, so taking one out moves all of them alike and leaves the skew
# as it is. They come out from the split end, each counted at the delay of the unloaded buffer ahead
# of it, which then drives the split, until the latest sink with the late derate is 0.1 ns
# inside the specification's 5.1 ns. The margin covers the flat partition's sinks, which ran up to
# 0.05 ns behind the latency model at the far instances (run T25). The partitions' mean sink stays
# within 0.15 ns of the planned 4.6 ns, which the neighbours' trees are built to.
set latest [expr {max($partition_latest, $top_latest)}]
set mean $partition_mean
set root_out {}
for {set index 0} {$latest * 1.05 > 5.1 - 0.1} {incr index} {
  set buffer [$block findInst clock_root_buffer_$index]
  if {$buffer eq "NULL"} break
  set next [$block findInst clock_root_buffer_[expr {$index + 1}]]
  set delay [buffer_delay [expr {$next eq "NULL" ? $buffer : $next}]]
  if {$mean - $delay < $::env(CLOCK_INSERTION_NS) - 0.15} break
  lappend root_out $buffer
  set latest [expr {$latest - $delay}]
  set mean [expr {$mean - $delay}]
  puts [format "insertion: clock_root_buffer_%d out, %.3f ns" $index $delay]
}
puts [format "insertion: %d root buffers out, latest sink %.3f ns (%.3f ns late), partitions' mean %.3f ns at slow" \
  [llength $root_out] $latest [expr {$latest * 1.05}] $mean]

if {[llength $early_nodes] || [dict size $bypassed] || [llength $root_out]} {
  routed_repair_setup $block
  set before [snapshot_nets $block]
  set guides [save_guides $block]
  routing_view
  global_route -start_incremental
  timing_view

  remove_fillers
  foreach name $early_nodes {
    set node [$block findInst $name]
    set input [expr {[string match *lgcp* [[$node getMaster] getName]] ? "CLK" : "A"}]
    chain_ahead [list [get_pins $name/$input]] 1 sg13g2_buf_2 [lmap c [$node getLocation] { expr {$c / double($dbu)} }]
  }
  puts "insertion: [llength $pads] padding buffers added ahead of [tcl::mathop::+ 0 {*}[dict values $padded]] early sinks"
  detailed_placement
  check_placement
  set removed_nets {}
  foreach buffer [concat [dict values $bypassed] $root_out] {
    bypass_buffer $buffer
  }
  set ::clock_nets [lmap net $::clock_nets { if {$net in $removed_nets} continue; set net }]
  set ::rule_nets [lmap net $::rule_nets { if {$net in $removed_nets} continue; set net }]
  reroute_changed $block $before $guides insertion
}

write_db $build/insertion.odb

# reports on the same extraction as sign-off's
routed_reports $block insertion
