source flow/ldm_top/setup.tcl
read_corners
read_db $build/place.odb
read_sdc $sdc
set_dont_use $never_added
source $platform/setRC.tcl
set_wire_rc -clock -layer Metal5
set_propagated_clock [all_clocks]
source flow/clock_procs.tcl

# The kit's fanout limit of 8 is a library default, which repair does not read.
set_max_fanout 8 [current_design]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channels [instances_of ldm_channel]
set srams [instances_of $sram_macro]

# partition latency model
set latency_model [dict create slow [read_latency_model slow] fast [read_latency_model fast]]
puts "partition latency model: $latency_model"

# floorplan geometry
set port_box [[$block findBTerm core_clk] getBBox]
set split_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set halo [expr {round([lindex $::env(MACRO_HALO) 1] * $dbu)}]
set sram_top [tcl::mathfunc::max {*}[lmap sram $srams { [$sram getBBox] yMax }]]
set strip_top [tcl::mathfunc::min {*}[lmap channel $channels { [$channel getBBox] yMin }]]
set root_y [expr {$sram_top + $halo + round(2 * $dbu)}]
set tree_y [expr {($sram_top + $strip_top) / 2}]
set leaf_y [expr {$strip_top - $halo - round(2 * $dbu)}]

# macro clock pins off the tree
# The SRAM clock pins stay off core_clk until the register tree is built, because the tree builder
# would give them an early tree of their own.
set sram_clock_pins {}
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  $pin disconnect
  lappend sram_clock_pins $pin
}

# partition h-tree
set tree_cell sg13g2_buf_16
set run_spans 4
set tree_buffers {}
set leaves {}
foreach channel $channels {
  lassign [[$channel findITerm core_clk] getAvgXY] found pin_x pin_y
  set index [string index [$channel getName] end]
  set leaf [clock_buffer htree_leaf$index $tree_cell [list [get_pins [$channel getName]/core_clk]] $pin_x $leaf_y]
  lappend tree_buffers $leaf
  dict set leaves $index [list $leaf $pin_x]
}
set halves {}
foreach pair {0 1} {
  lassign [dict get $leaves [expr {2 * $pair}]] first_leaf first_x
  lassign [dict get $leaves [expr {2 * $pair + 1}]] second_leaf second_x
  set pair_x [expr {($first_x + $second_x) / 2}]
  set branches {}
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign [dict get $leaves $index] leaf pin_x
    set branch [clock_buffer htree_branch$index $tree_cell [list [input_of $leaf]] [expr {($pin_x + $pair_x) / 2}] $tree_y]
    lappend tree_buffers $branch
    lappend branches [input_of $branch]
  }
  set run [clock_buffer htree_pair$pair $tree_cell $branches $pair_x $tree_y]
  lappend tree_buffers $run
  for {set span [expr {$run_spans - 1}]} {$span > 0} {incr span -1} {
    set x [expr {round($split_x + ($pair_x - $split_x) * $span / double($run_spans))}]
    set run [clock_buffer htree_run${pair}_$span $tree_cell [list [input_of $run]] $x $tree_y]
    lappend tree_buffers $run
  }
  lappend halves [input_of $run]
}
set split [clock_buffer htree_split $tree_cell $halves $split_x $tree_y]
lappend tree_buffers $split

# top branch
# The top tap is driven by an sg13g2_buf_16, because the tree builder skips a net driven by one of its
# own buffers.
set root_net [$block findNet core_clk]
set top_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $split} {
    lappend top_loads [get_pins [$iterm getName]]
  }
}
set top_tap [clock_buffer clock_top_tap $tree_cell $top_loads $split_x [expr {$tree_y - round(4 * $dbu)}]]
set top_tap_net [[$top_tap findITerm X] getNet]
lappend tree_buffers $top_tap

detailed_placement
foreach buffer $tree_buffers {
  $buffer setPlacementStatus FIRM
  puts "tree buffer [$buffer getName] at [lmap c [$buffer getLocation] { expr {$c / double($dbu)} }]"
}

# register trees
# Every gated net is named, or it gets no tree, and the names go in as plain words because the tree
# builder does not read a Tcl list. Dummy loads are off, because the tree builder finds no layout for
# sg13g2_inv_4. Its own rule on the tree roots is off too, because 175 roots in the strip tripled the
# global route overflow.
set core_gates [lmap iterm [$top_tap_net getITerms] {
  if {![$iterm isInputSignal] || ![string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} continue
  $iterm getInst
}]
set fabric_net [$block findNet hclk]
set fabric_gates [lmap iterm [$fabric_net getITerms] {
  if {![string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} continue
  $iterm getInst
}]

# clock gates at their registers
# Placement leaves a gate near its enable logic, up to 1.3 mm from its registers, so each gate moves to
# the centre of its registers.
set moved {}
foreach gate [concat $core_gates $fabric_gates] {
  set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lrange [$iterm getAvgXY] 1 2
  }]
  if {![llength $sinks]} continue
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]))}]
  lassign [$gate getLocation] old_x old_y
  lappend moved [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  $gate setLocation $x $y
}
detailed_placement
puts [format "clock gates moved to their registers: %d, up to %.0f um" [llength $moved] [tcl::mathfunc::max 0 {*}$moved]]

# spine of the top's branch
# The top's sinks are split into eight bins along the strip, and a balanced spine joins the bin taps,
# because a single tap left the skid buffers up to 0.73 ns late. Spans over 600 um get a repeater on
# both sides, so that every path keeps the same buffers.
set core_box [$block getCoreArea]
set bins 8
set bin_width [expr {[$core_box dx] / double($bins)}]
set spine_y [expr {$tree_y - round(8 * $dbu)}]
set bin_loads {}
foreach iterm [$top_tap_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set index [expr {min($bins - 1, max(0, int(($x - [$core_box xMin]) / $bin_width)))}]
  dict lappend bin_loads $index [get_pins [$iterm getName]]
}
set level {}
set bin_nets {}
for {set index 0} {$index < $bins} {incr index} {
  set x [expr {round([$core_box xMin] + ($index + 0.5) * $bin_width)}]
  if {![dict exists $bin_loads $index]} {
    lappend level [list "" $x]
    continue
  }
  set tap [clock_buffer htree_top_bin$index $tree_cell [dict get $bin_loads $index] $x $spine_y]
  lappend tree_buffers $tap
  lappend bin_nets [[$tap findITerm X] getNet]
  lappend level [list $tap $x]
}
set depth 0
while {[llength $level] > 1} {
  set next {}
  foreach {first second} $level {
    set x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    set inputs {}
    foreach child [list $first $second] side {left right} {
      lassign $child node child_x
      if {$node eq ""} continue
      if {abs($child_x - $x) > 600 * $dbu} {
        set node [clock_buffer htree_top_${depth}_[llength $next]_$side $tree_cell [list [input_of $node]] \
          [expr {($child_x + $x) / 2}] $spine_y]
        lappend tree_buffers $node
      }
      lappend inputs [input_of $node]
    }
    if {![llength $inputs]} {
      lappend next [list "" $x]
      continue
    }
    set node [clock_buffer htree_top_${depth}_[llength $next] $tree_cell $inputs $x $spine_y]
    lappend tree_buffers $node
    lappend next [list $node $x]
  }
  set level $next
  incr depth
}
detailed_placement
foreach buffer $tree_buffers {
  $buffer setPlacementStatus FIRM
}
puts "top spine: [llength $bin_nets] bins, [dict values [dict map {index loads} $bin_loads { llength $loads }]] sinks"

set tree_nets [list [$fabric_net getName]]
foreach net $bin_nets {
  lappend tree_nets [$net getName]
}
foreach gate [concat $core_gates $fabric_gates] {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 -dont_use_dummy_load -apply_ndr none

# The tree builder leaves some buffers below the die, since the strip is thinner than its h-tree.
detailed_placement
set_propagated_clock [all_clocks]

# fanout of the tree builder's roots
# On a large gated net the tree builder drives up to 32 leaf buffers from the root, against the kit's
# fanout limit of 8, so the loads are split by position into groups of eight.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    list {*}[lrange [$iterm getAvgXY] 1 2] [get_pins [$iterm getName]]
  }]
  if {[llength $loads] <= 8} continue
  set loads [lsort -real -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group { lindex $load 2 }] \
      -buffer_name clock_split -net_name clock_split_net -location [list $x $y]
  }
  puts "clock net [$net getName]: [llength $loads] loads in groups of eight"
}
detailed_placement

# wire values of the clock nets
# Only the port, root and h-tree nets keep the clock type and its Metal5 values until the database is
# written. The register trees route on Metal2 to Metal4, and estimated as Metal5 the top's sinks
# arrived 0.4 ns later at global route than balanced here.
foreach net [$block getNets] {
  if {[regexp {^(core_clk|clock_root_.*|htree_.*)$} [$net getName]]} {
    $net setSigType CLOCK
  } elseif {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
  }
}
estimate_parasitics -placement

# top sinks against the partitions
# Where the top's latest leaves come after the partitions' mean sink, buffers after the split delay
# all four partitions alike. The latest leaf is taken at the 99th percentile, because a single leaf
# with a long wire set the whole top 0.2 ns late. The targets allow for the routed lags of run T3.
set pin_lag $::env(HTREE_ROUTED_LAG_NS)
set top_lag $::env(TOP_TREE_ROUTED_LAG_NS)
proc top_target {} {
  return [expr {[pin_arrival slow] + $::pin_lag + $::model_mean - $::top_lag}]
}

set pad_cell sg13g2_buf_2
set pad_delay 0.12
set model_mean [dict get $latency_model slow mean]
set top_paths [tree_paths $top_tap_net [list $top_tap]]
set leaf_means [lsort -real [lmap group [dict values [leaf_groups $top_paths slow]] { lindex $group 0 }]]
set latest_leaf [lindex $leaf_means [expr {int(0.99 * ([llength $leaf_means] - 1))}]]
set target [top_target]
for {set i 0} {$i < 10 && $latest_leaf > $target} {incr i} {
  set split_loads [lmap iterm [[[$split findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    get_pins [$iterm getName]
  }]
  set split_delay [clock_buffer htree_split_delay$i sg13g2_buf_8 $split_loads $split_x [expr {$tree_y + round(4 * $dbu)}]]
  lappend tree_buffers $split_delay
  estimate_parasitics -placement
  set target [top_target]
}
puts [format "top sinks: latest leaf %.3f ns, target %.3f ns at slow" $latest_leaf $target]

# padding of the top's tree
for {set pass 1} {$pass <= 5} {incr pass} {
  set top_paths [tree_paths $top_tap_net [list $top_tap]]
  set pads {}
  pad_early_branches $top_paths $target $pad_cell $pad_delay
  estimate_parasitics -placement
  puts [format "padding pass %d: %d buffers of %.3f ns" $pass [llength $pads] $pad_delay]
  if {![llength $pads]} break
  sta::worst_slack_cmd max
  set pad_delay [expr {[tcl::mathop::+ {*}[lmap pad $pads {
    expr {[clock_arrival [get_pins [get_full_name $pad]/X] slow] - [clock_arrival [get_pins [get_full_name $pad]/A] slow]}
  }]] / [llength $pads]}]
}

# fabric clock balance
# Sign-off holds every register on an AHB port path within 0.6 ns of their mean arrival. The tree
# builder gives widely spread staging words a deeper tree, which arrived 0.7 ns after the mean once
# routed (run T11), so the earlier fabric branches are padded to 0.45 ns short of the latest leaf.
set fabric_paths [tree_paths $fabric_net]
set fabric_sinks [lmap name [dict keys $fabric_paths] { get_pins $name }]
set fabric_before [arrival_figures $fabric_sinks slow]
set fabric_leaves [lsort -real [lmap group [dict values [leaf_groups $fabric_paths slow]] { lindex $group 0 }]]
set fabric_target [expr {[lindex $fabric_leaves end] - 0.45}]
set pads {}
pad_early_branches $fabric_paths $fabric_target $pad_cell $pad_delay
estimate_parasitics -placement
puts [format "hclk sinks %.3f %.3f %.3f ns at slow, %d padding buffers to %.3f ns, then %.3f %.3f %.3f ns" \
  {*}$fabric_before [llength $pads] $fabric_target {*}[arrival_figures $fabric_sinks slow]]

# shared root segment
# Buffers between the port and the split add insertion without skew, because path pessimism removal
# credits a segment that every sink shares.
set pin_target [expr {$::env(CLOCK_INSERTION_NS) - $model_mean}]
set root_buffers {}
for {set i 0} {$i < 40} {incr i} {
  set pin_slow [pin_arrival slow]
  if {$pin_slow + $pin_lag + 0.08 >= $pin_target} break
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -net core_clk -buffer_name clock_root \
    -net_name clock_root -location [list [expr {$split_x / double($dbu)}] [expr {$root_y / double($dbu)}]]]]
  $buffer rename clock_root_buffer_$i
  [[$buffer findITerm X] getNet] rename clock_root_$i
  lappend root_buffers $buffer
  estimate_parasitics -placement
}
puts [format "root segment: %d buffers, partition pins at %.3f ns, target %.3f ns" [llength $root_buffers] $pin_slow $pin_target]

# macro clock pins on the register tree
set target [top_target]
set top_paths [tree_paths $top_tap_net [list $top_tap]]

# SRAM clock pins go only on ungated leaves, because the SRAMs run on the ungated clock (run T3).
set ungated_paths [dict filter $top_paths script {name path} {
  expr {![llength [lsearch -all -glob [lmap inst $path { [$inst getMaster] getName }] *lgcp*]]}
}]
set groups [leaf_groups $ungated_paths slow]
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e9
  for {set reach 250} {$best eq "" && $reach <= 2000} {set reach [expr {2 * $reach}]} {
    dict for {leaf group} $groups {
      set mean [lindex $group 0]
      set net [[$leaf findITerm [expr {[string match *lgcp* [[$leaf getMaster] getName]] ? "GCLK" : "X"}]] getNet]
      lassign [$leaf getLocation] x y
      if {[llength [$net getITerms]] > 8 || abs($x - $pin_x) + abs($y - $pin_y) > $reach * $dbu} continue
      set error [expr {abs($mean - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net with a free load near [$pin getName]"
  }
  $pin connect $best
  puts [format "%s on %s, %.3f ns from the target" [$pin getName] [$best getName] $best_error]
}

# double width and spacing on the h-tree
# The root nets keep the default rule, because the global router overcounts a vertical non-default
# net and the column of root buffers at the split overflowed.
create_ndr -name clock_double -width {Metal5:TopMetal1 *2} -spacing {Metal5:TopMetal1 *2}
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]]} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}

foreach buffer [concat $tree_buffers $root_buffers] {
  $buffer setPlacementStatus PLACED
}
detailed_placement
foreach buffer [concat $tree_buffers $root_buffers] {
  $buffer setPlacementStatus FIRM
}
global_connect
estimate_parasitics -placement

# insertion by sink group
# Partition sinks are the pin arrival plus the latency model. The derated skew is credited with the
# pessimism removed on the segment up to the split.
proc insertion_report {file} {
  set report [open $file w]
  puts $report [format "%-24s %-6s %6s %7s %7s %7s" group corner sinks min mean max]
  set top_names [dict keys [tree_paths $::top_tap_net]]
  set top_pins [lmap name $top_names { get_pins $name }]
  set sram_pins [lmap name [lsearch -all -inline -glob $top_names */A_CLK] { get_pins $name }]
  set fabric_pins [lmap name [dict keys [tree_paths $::fabric_net]] { get_pins $name }]
  set split_pin [get_pins [[$::split findITerm A] getName]]
  foreach corner {slow fast} {
    sta::worst_slack_cmd max
    set model [dict get $::latency_model $corner]
    set earliest [list [clock_arrival [lindex $top_pins 0] $corner min]]
    set latest {}
    set firsts {}
    set lasts {}
    foreach channel $::channels {
      set pin [get_pins [$channel getName]/core_clk]
      set mid [clock_arrival $pin $corner]
      puts $report [format "%-24s %-6s %6s %7.3f %7.3f %7.3f" "[$channel getName] pin" $corner 1 $mid $mid $mid]
      puts $report [format "%-24s %-6s %6s %7.3f %7.3f %7.3f" "[$channel getName] sinks" $corner model \
        [expr {$mid + [dict get $model min]}] [expr {$mid + [dict get $model mean]}] [expr {$mid + [dict get $model max]}]]
      lappend firsts [expr {$mid + [dict get $model min]}]
      lappend lasts [expr {$mid + [dict get $model max]}]
      lappend earliest [expr {[clock_arrival $pin $corner min] + 0.95 * [dict get $model min]}]
      lappend latest [expr {[clock_arrival $pin $corner max] + 1.05 * [dict get $model max]}]
    }
    set figures [arrival_figures $top_pins $corner]
    puts $report [format "%-24s %-6s %6d %7.3f %7.3f %7.3f" "top core_clk sinks" $corner [llength $top_pins] {*}$figures]
    puts $report [format "%-24s %-6s %6d %7.3f %7.3f %7.3f" "top sram clock pins" $corner [llength $sram_pins] \
      {*}[arrival_figures $sram_pins $corner]]
    puts $report [format "%-24s %-6s %6d %7.3f %7.3f %7.3f" "top hclk sinks" $corner [llength $fabric_pins] \
      {*}[arrival_figures $fabric_pins $corner]]
    foreach pin $top_pins {
      lappend earliest [clock_arrival $pin $corner min]
      lappend latest [clock_arrival $pin $corner max]
    }
    set spread [expr {max([lindex $figures 2], [tcl::mathfunc::max {*}$lasts]) - min([lindex $figures 0], [tcl::mathfunc::min {*}$firsts])}]
    set credit [expr {[clock_arrival $split_pin $corner max] - [clock_arrival $split_pin $corner min]}]
    set skew [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest] - $credit}]
    puts $report [format "core_clk at %s: spread %.3f ns, derated skew %.3f ns, latest derated arrival %.3f ns" \
      $corner $spread $skew [tcl::mathfunc::max {*}$latest]]
  }
  close $report
}
file mkdir $build/reports
insertion_report $build/reports/cts_tree.rpt

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# electrical repair
repair_design -max_wire_length 600 -slew_margin 40
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# delay cells at the macro data pins
# The reorder writes with bit masks, so A_BM needs them as well as A_DIN. The pins keep a 0.1 ns
# margin for the routed wires.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
puts "delay cells at macro data pins: [sram_hold_cells $sram_macro {*A_DIN* *A_BM*} 0.1]"
detailed_placement
estimate_parasitics -placement

# hold repair at both corners
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

foreach net [sta::find_all_clk_nets] {
  $net setSigType CLOCK
}
write_db $build/cts.odb

# reports, on the same wire values as the balance
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![regexp {^(core_clk|clock_root_.*|htree_.*)$} [$net getName]]} {
    $net setSigType SIGNAL
  }
}
estimate_parasitics -placement
report_worst_slack -max > $build/reports/cts_slack.rpt
report_tns -max >> $build/reports/cts_slack.rpt
report_worst_slack -min >> $build/reports/cts_slack.rpt
report_tns -min >> $build/reports/cts_slack.rpt
foreach corner {slow fast} {
  puts "corner $corner: setup wns [format %.3f [sta::worst_slack -max -corner $corner]] tns [format %.3f [sta::total_negative_slack -max -corner $corner]]\
    hold wns [format %.3f [sta::worst_slack -min -corner $corner]] tns [format %.3f [sta::total_negative_slack -min -corner $corner]]"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
insertion_report $build/reports/cts_insertion.rpt

# hold cells against standard-cell area
set hold_area 0.0
set cell_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $cells_before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set report [open $build/reports/cts_hold_area.rpt w]
puts $report [format "hold cells %d, %.0f um2 of %.0f um2 standard cells (%.2f%%)" \
  $hold_cells $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
close $report
utl::redirectFileBegin $build/reports/cts_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
