source flow/ldm_top/setup.tcl
source flow/layout_procs.tcl
source flow/ldm_top/route_procs.tcl
read_scene_libraries
read_db $build/eco.odb
set_dont_use $never_added
set_max_fanout 8 [current_design]
file mkdir $build/reports
set block [ord::get_db_block]

# parasitics of the ECO's own extraction
read_scenes $build/eco
report_worst_slack -max > $build/reports/closure_before.rpt
report_worst_slack -min >> $build/reports/closure_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/closure_before.rpt

# nets named after a port
# A net that keeps a port's name after the port has moved to another net is written out as a second
# driver of that port, so it takes a name of its own.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "closure: net [$net getName] renamed, since port [$bterm getName] is on [[$bterm getNet] getName]"
    $net rename [$bterm getName]_inner
  }
}

# routing view
routed_repair_setup $block
set before [snapshot_nets $block]
set guides [save_guides $block]

# clock arrivals on the extraction
# The top's register trees came out later after routing than the tree stage allowed for, so the
# partitions and the top's sinks are brought together here, against the latest partition pin. A
# padding buffer comes out of a top branch that is late by half its delay or more, but only one of a
# plain chain delay, since one that drives a long wire saves less than it costs. The router's
# incremental mode stops on a removed buffer, so this comes before it. Early partition pins and early
# top branches are then padded, as at the tree stage.
source flow/clock_procs.tcl
set channels [instances_of ldm_channel]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pad_cell sg13g2_buf_2
set pad_delay 0.12
set model_mean [dict get [read_latency_model slow] mean]
set pads {}

sta::worst_slack_cmd max
set pin_times [lmap channel $channels { clock_arrival [get_pins [$channel getName]/core_clk] slow }]
set latest_pin [tcl::mathfunc::max {*}$pin_times]
set target [expr {$latest_pin + $model_mean}]
set top_tap_net [$block findNet clock_top_tap]
set top_paths [tree_paths $top_tap_net [list [[$top_tap_net getFirstOutput] getInst]]]
set groups [leaf_groups $top_paths slow]
set excess {}
set parent {}
set depth {}
dict for {name path} $top_paths {
  set late [expr {[lindex [dict get $groups [lindex $path end]] 0] - $target}]
  set up ""
  set level 0
  foreach node $path {
    if {![dict exists $excess $node] || $late < [dict get $excess $node]} {
      dict set excess $node $late
    }
    dict set parent $node $up
    dict set depth $node [incr level]
    set up $node
  }
}
set removed {}
set trimmed {}
set order [lsort -integer -index 0 [lmap node [dict keys $excess] { list [dict get $depth $node] $node }]]
foreach node [lmap entry $order { lindex $entry 1 }] {
  set up [dict get $parent $node]
  set above [expr {$up eq "" ? 0.0 : [dict get $removed $up]}]
  set saved 0.0
  if {[string match clock_pad* [$node getName]]} {
    set delay [expr {[clock_arrival [get_pins [$node getName]/X] slow] - [clock_arrival [get_pins [$node getName]/A] slow]}]
    if {$delay < 2 * $pad_delay && [dict get $excess $node] - $above >= 0.5 * $delay} {
      set saved $delay
      lappend trimmed [$node getName]
    }
  }
  dict set removed $node [expr {$above + $saved}]
}
# remove_buffers, or a destroyed net, left the database so that the next insert_buffer crashed. The
# loads are moved by hand, and the emptied nets go just before the database is written.
set emptied {}
foreach name $trimmed {
  set pad [$block findInst $name]
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $pad
  if {[$output_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$output_net getWire]
  }
  foreach guide [$output_net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lappend emptied $output_net
}
puts [format "closure: %d padding buffers out of late top branches, target %.3f ns at slow" [llength $trimmed] $target]

routing_view
global_route -start_incremental
timing_view

# slow clock edges
# Sign-off allows 150 ps at a clock pin at typical, about 0.2 ns at slow. Some leaf nets reach
# registers up to 1.8 mm apart, so the sinks of such a net are grouped within 150 um, and every group
# but the one nearest the driver gets a buffer of its own. A buffer more than 300 um from the driver
# goes halfway along the wire, because one among the far sinks left the whole wire ahead of it, and
# its sinks came 0.4 ns after the rest of their clock (run T16). The buffers go in ahead of the
# padding below, so that it sees them. Run T17 padded first, and sign-off then found its latest hclk
# sink 0.235 ns later than the padding had judged it.
set slow_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.2} {
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set split 0
foreach name [dict keys $slow_nets] {
  set net [get_nets $name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  lassign [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2] driver_x driver_y
  set loads [lsort -real -index 0 [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    list {*}[lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] $pin
  }]]
  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > 150 * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  if {[llength $groups] < 2} continue
  set nearest [lindex [lsort -real -index 0 [lmap group $groups {
    list [tcl::mathfunc::min {*}[lmap load $group { expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)} }]] $group
  }]] 0 1]
  foreach group $groups {
    if {$group eq $nearest} continue
    lassign [centre_of [lmap load $group { lindex $load 2 }]] x y
    if {abs($x * $dbu - $driver_x) + abs($y * $dbu - $driver_y) > 300 * $dbu} {
      set x [expr {($x + $driver_x / double($dbu)) / 2}]
      set y [expr {($y + $driver_y / double($dbu)) / 2}]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group { lindex $load 2 }] -buffer_name clock_split \
      -net_name clock_split_net -location [list $x $y]
    incr split
  }
}
puts "closure: [dict size $slow_nets] clock nets with edges over 0.2 ns at slow, $split buffers at their far sinks"

sta::worst_slack_cmd max
foreach channel $channels time $pin_times {
  set cells [expr {round(($latest_pin - $time) / $pad_delay)}]
  if {$cells > 0} {
    lassign [centre_of [list [get_pins [$channel getName]/core_clk]]] x y
    chain_ahead [list [get_pins [$channel getName]/core_clk]] $cells $pad_cell [list $x [expr {$y - 10.0}]]
  }
  puts [format "closure: %s pin at %.3f ns, %d padding buffers" [$channel getName] $time $cells]
}
set target [expr {[pin_arrival slow] + $model_mean}]
set top_paths [tree_paths $top_tap_net [list [[$top_tap_net getFirstOutput] getInst]]]
pad_early_branches $top_paths $target $pad_cell $pad_delay
set top_sinks [lmap name [dict keys $top_paths] { get_pins $name }]
puts [format "closure: %d padding buffers in, top sinks %.3f %.3f %.3f ns at slow, partitions' mean sink %.3f ns" \
  [llength $pads] {*}[arrival_figures $top_sinks slow] $target]

# fabric clock port registers
# Sign-off holds every register on an AHB port path within 0.6 ns of their mean arrival. Where the
# latest fabric sink is more than 0.5 ns after the mean on the extraction, the earlier branches are
# padded up to half a nanosecond short of the latest sink.
set fabric_paths [tree_paths [$block findNet hclk]]
set fabric_sinks [lmap name [dict keys $fabric_paths] { get_pins $name }]
set fabric_before [arrival_figures $fabric_sinks slow]
set fabric_target [expr {[lindex $fabric_before 2] - 0.5}]
set pads {}
if {[lindex $fabric_before 2] - [lindex $fabric_before 1] > 0.5} {
  pad_early_branches $fabric_paths $fabric_target $pad_cell $pad_delay
}
puts [format "closure: hclk sinks %.3f %.3f %.3f ns at slow, %d padding buffers to %.3f ns, then %.3f %.3f %.3f ns" \
  {*}$fabric_before [llength $pads] $fabric_target {*}[arrival_figures $fabric_sinks slow]]

# slew and capacitance on the extraction
repair_extracted_electrical $build/reports/closure_before.rpt closure

# repair
# Hold is repaired only to 0.03 ns here, since the ECO already took every endpoint to its margin and
# each new buffer beside the partition pins crowds their escape.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement

# reroute what changed
reroute_changed $block $before $guides closure
foreach net $emptied {
  odb::dbNet_destroy $net
}

write_db $build/closure.odb

# reports on the same extraction as sign-off's
routed_reports $block closure
