source flow/ldm_top/setup.tcl
read_corners

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$sram_macro.lef
read_lef $views/ldm_channel.lef
read_verilog $build/synth/1_2_yosys.v
link_design ldm_top
read_sdc $sdc

# tie cells, one for each load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */[file dirname $tie]] 0] library]]
  repair_tie_fanout $library/$tie
}

# abc buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# outline
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channels [instances_of ldm_channel]
set channel_master [[lindex $channels 0] getMaster]
set channel_width [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]
set channel_edge [expr {ceil($::env(CHANNEL_EDGE) / 0.48) * 0.48}]
set channel_pitch [expr {round(($channel_width + $::env(CHANNEL_SPACING)) / 0.48) * 0.48}]
set die_width [expr {2 * $channel_edge + ([llength $channels] - 1) * $channel_pitch + $channel_width}]
set die_width [expr {ceil($die_width / 0.48) * 0.48}]

# south strip from the measured cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_dfrbp_} [$master getName] sg13g2_sdfrbp_ twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cell_area [expr {(1 + $::env(TREE_AND_REPAIR_PCT) / 100.0) * $cell_area}]
set srams [instances_of $sram_macro]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_halo [lindex $::env(MACRO_HALO) 1]
set row_height 3.78
set core_left 4.80
set core_bottom 7.56
set core_width [expr {$die_width - 2 * $core_left}]
set utilization [expr {$::env(UTILIZATION_PCT) / 100.0}]
set strip_for_area [expr {($cell_area / $utilization + [llength $srams] * $sram_width * $sram_height) / $core_width}]
set strip_floor [expr {$sram_height + 2 * $sram_halo}]
set strip [expr {ceil(max($strip_for_area, $strip_floor) / $row_height) * $row_height}]
set channel_y [expr {$core_bottom + $strip}]
set die_height [expr {$channel_y + $channel_height + $::env(NORTH_BAND)}]
puts [format "strip: planned cell area %.0f um2, %.1f um for %s%%, floor %.1f um, strip %.2f um, utilization %.1f%%" \
  $cell_area $strip_for_area $::env(UTILIZATION_PCT) $strip_floor $strip \
  [expr {100.0 * $cell_area / ($strip * $core_width - [llength $srams] * $sram_width * $sram_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] [expr {$die_height - 1.89}]]

# tracks and routing layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# partitions in a row along the north edge
set index 0
foreach inst $channels {
  set x [expr {$channel_edge + $index * $channel_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $channel_y] -orientation R0 -exact
  incr index
}

# reorder srams, pins facing the strip logic
set sram_gap 20.0
set centre_gap 60.0
if {$::env(SRAM_ARRANGEMENT) eq "row"} {
  set row_width [expr {[llength $srams] * $sram_width + ([llength $srams] - 2) * $sram_gap + $centre_gap}]
  set sram_left [expr {$die_width / 2 - $row_width / 2}]
  set origins {}
  set x $sram_left
  foreach inst $srams {
    lappend origins $x
    set x [expr {$x + $sram_width + ([llength $origins] == [llength $srams] / 2 ? $centre_gap : $sram_gap)}]
  }
} elseif {$::env(SRAM_ARRANGEMENT) eq "pairs"} {
  # pairs under the outer channels
  set step [expr {ceil(($sram_width + $sram_gap) / 0.48) * 0.48}]
  set origins {}
  foreach pair {0 1} {
    set gap_centre [expr {$channel_edge + 2 * $pair * $channel_pitch + $channel_width + ($channel_pitch - $channel_width) / 2.0}]
    set first [expr {floor(($gap_centre - ($step + $sram_width) / 2) / 0.48) * 0.48}]
    lappend origins $first [expr {$first + $step}]
  }
} elseif {$::env(SRAM_ARRANGEMENT) eq "inner"} {
  # The pairs stand SRAM_PAIR_GAP apart about the centre, so that the reorder's shared logic between
  # them reaches both pairs.
  set step [expr {ceil(($sram_width + $sram_gap) / 0.48) * 0.48}]
  set pair_width [expr {$step + $sram_width}]
  set left_first [expr {floor(($die_width / 2 - $::env(SRAM_PAIR_GAP) / 2.0 - $pair_width) / 0.48) * 0.48}]
  set right_first [expr {ceil(($die_width / 2 + $::env(SRAM_PAIR_GAP) / 2.0) / 0.48) * 0.48}]
  set origins [list $left_first [expr {$left_first + $step}] $right_first [expr {$right_first + $step}]]
} else {
  error "SRAM_ARRANGEMENT is $::env(SRAM_ARRANGEMENT), not row, pairs or inner"
}
foreach inst $srams x $origins {
  place_macro -macro_name [$inst getName] -location [list [expr {round($x / 0.48) * 0.48}] $core_bottom] -orientation MX -exact
}

# rows
# The x halo leaves plain channels between the partitions and between the srams. The sliver in the
# middle gap is dropped, because no TopMetal1 strap would reach its rails.
cut_rows -halo_width_x [lindex $::env(MACRO_HALO) 0] -halo_width_y $sram_halo -row_min_width 30

# clock entry
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
place_pin -pin_name core_clk -layer Metal4 -location [list $centre 0.5] -pin_size {0.3 1.0} -force_to_die_boundary

# ports
place_ports

write_db $build/floorplan.odb
