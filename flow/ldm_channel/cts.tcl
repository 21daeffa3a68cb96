set build $::env(CHANNEL_BUILD)
read_db $build/place.odb
source flow/ldm_channel/setup.tcl
read_sdc constraints/ldm_channel.func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Clock wires are estimated as Metal4, which matched the extracted arrival within 0.05 ns (run P5).
set_wire_rc -clock -layer Metal4

# macro geometry
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_lx [$die xMin]
set channel_ux [$die xMax]
set band_ly [$die yMin]
set band_uy [$die yMax]
set macros [lmap cell [get_cells -filter "ref_name == $::env(SRAM_MACRO)"] { sta::sta_to_db_inst $cell }]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMax] < $middle_x} {
    set channel_lx [expr {max($channel_lx, [$box xMax])}]
  } else {
    set channel_ux [expr {min($channel_ux, [$box xMin])}]
  }
  if {[$macro getOrient] eq "MX"} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
}
set trunk_x [expr {($channel_lx + $channel_ux) / 2}]
set band_centre_y [expr {($band_ly + $band_uy) / 2}]

# macro clock pins off the tree
# The SRAM clock pins stay off core_clk until the register tree is built, because the tree builder
# would give them an early tree of their own.
set clock_port_net [$block findNet core_clk]
set sram_clock_pins {}
foreach macro $macros {
  set pin [$macro findITerm A_CLK]
  $pin disconnect
  lappend sram_clock_pins $pin
}

# south channel trunk
# Buffers and nets get different names, because a SPEF reader takes a net's node for the pin of an
# instance with the same name.
set trunk_net $clock_port_net
set trunk_buffers {}
set stages 3
for {set i 0} {$i < $stages} {incr i} {
  set y [expr {round(15 * $dbu + ($band_centre_y - 15 * $dbu) * $i / ($stages - 1))}]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [$trunk_net getName] \
    -buffer_name clock_trunk -net_name clock_trunk \
    -location [list [expr {$trunk_x / double($dbu)}] [expr {$y / double($dbu)}]]]]
  $buffer rename clock_trunk_buffer_$i
  lappend trunk_buffers $buffer
  set trunk_net [[$buffer findITerm X] getNet]
  $trunk_net rename clock_trunk_$i
}
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
  puts "trunk buffer [$buffer getName] at [lmap c [$buffer getLocation] { expr {$c / double($dbu)} }]"
}

# register tree
# The tree uses other buffers than the trunk, because the tree builder skips a net driven by one of
# its own buffers. Every gated net is named, or it gets no tree, and the names go in as plain words
# because the tree builder does not read a Tcl list. Dummy loads are off, because the tree builder
# finds no layout for sg13g2_inv_4.
set tree_nets [list [$trunk_net getName]]
foreach cell [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] {
  lappend tree_nets [[[[sta::sta_to_db_inst $cell] findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 -dont_use_dummy_load

# nets of the register tree, gate trees excluded
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set parent [dict create [$trunk_net getName] ""]
set pending [list $trunk_net]
set register_nets {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      dict set parent [$output getName] $net
      lappend pending $output
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set up $net
      while {$up ne "" && ![dict exists $register_nets [$up getName]]} {
        dict set register_nets [$up getName] $up
        set up [dict get $parent [$up getName]]
      }
    }
  }
}

# mean register arrival
proc late_arrival {pin} {
  return [get_property [sta::find_pin [get_full_name $pin]] arrival_max_rise]
}
set arrivals {}
foreach net [dict values $register_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend arrivals [late_arrival [get_pins [$iterm getName]]]
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "register tree: %d nets, mean late arrival %.3f ns" [dict size $register_nets] $register_mean]

# clock gates
# The tree builder clocks the gates from a short tree of their own, which puts the gated registers
# early. Buffers go in ahead of it until the gated registers are within 0.1 ns of the rest.
proc gated_mean {} {
  set arrivals {}
  set pending {}
  foreach cell [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] {
    lappend pending [[[sta::sta_to_db_inst $cell] findITerm GCLK] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      } elseif {[string match sg13g2_sdf* $master]} {
        lappend arrivals [late_arrival [get_pins [$iterm getName]]]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && ![dict exists $register_nets [[[[$iterm getInst] findITerm X] getNet] getName]]} {
    set gate_branch [get_pins [$iterm getName]]
  }
}
set location [lmap c [[[$trunk_net getFirstOutput] getInst] getLocation] { expr {$c / double($dbu)} }]
for {set i 0} {$i < 16 && $register_mean - [gated_mean] > 0.1} {incr i} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $gate_branch] \
    -buffer_name clock_gate_delay -net_name clock_gate_net -location $location]
  set gate_branch [get_pins [get_full_name $buffer]/A]
  estimate_parasitics -placement
}
puts [format "clock gate branch: %d buffers, gated registers at %.3f ns" $i [gated_mean]]

# macro clock pins on the register tree
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e9
  foreach net [dict values $register_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 250 * $dbu} continue
    set error [expr {abs([late_arrival [get_pins [$driver getName]]] - $register_mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no register tree net with a free load near [$pin getName]"
  }
  $pin connect $best
  puts [format "%s on %s, %.3f ns from the mean" [$pin getName] [$best getName] $best_error]
}
global_connect
detailed_placement

# leaf balance
# Early branches are padded towards the latest leaf group, because the tree builder left the leaves
# 0.40 ns apart (run P10), most of the skew the block is allowed. The top takes the added delay out of
# its shared root segment.
source flow/clock_procs.tcl
estimate_parasitics -placement
set tree [tree_paths $trunk_net]
set sink_pins [lmap name [dict keys $tree] { get_pins $name }]
lassign [arrival_figures $sink_pins slow] first mean last
puts [format "leaf balance: sinks %.3f to %.3f ns at slow before" $first $last]
set latest [tcl::mathfunc::max {*}[lmap {leaf group} [leaf_groups $tree slow] { lindex $group 0 }]]
set pads {}
pad_early_branches $tree [expr {$latest - $::env(LEAF_BALANCE_TOLERANCE_NS)}] sg13g2_buf_2 0.12
detailed_placement
estimate_parasitics -placement
lassign [arrival_figures $sink_pins slow] first mean last
puts [format "leaf balance: %d buffers, sinks %.3f to %.3f ns at slow, mean %.3f" [llength $pads] $first $last $mean]

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/ldm_channel.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# setup repair
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# delay cells at the macro data pins
# The pins keep a 0.1 ns margin, because 0.03 ns here ended at -0.04 ns on A_DIN once routed. The
# cell buffer writes full words, so only A_DIN needs them.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
puts "delay cells at macro data pins: [sram_hold_cells $::env(SRAM_MACRO) {*A_DIN*} 0.1]"
detailed_placement
estimate_parasitics -placement

# hold repair
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/cts.odb

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max > $build/reports/cts_slack.rpt
report_tns -max >> $build/reports/cts_slack.rpt
report_worst_slack -min >> $build/reports/cts_slack.rpt
report_tns -min >> $build/reports/cts_slack.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $build/reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt

# insertion by sink group
proc clock_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set sides {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
          dict lappend sides $corner [$path arrival]
        }
      }
      $paths finish
    }
    dict for {corner times} $sides {
      dict lappend found $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
    }
  }
  return $found
}
set group_pins [dict create registers {} sram {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict lappend group_pins [expr {[string match */A_CLK [get_full_name $pin]] ? "sram" : "registers"}] $pin
}
set report [open $build/reports/cts_insertion.rpt w]
puts $report [format "%-10s %-6s %6s %7s %7s %7s" group corner sinks min mean max]
dict for {group pins} $group_pins {
  dict for {corner times} [clock_arrivals $pins] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-6s %6d %7.3f %7.3f %7.3f" $group $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}
close $report
report_clock_skew -setup -scenes slow >> $build/reports/cts_insertion.rpt
report_clock_skew -hold -scenes fast >> $build/reports/cts_insertion.rpt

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
