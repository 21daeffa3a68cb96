set build $::env(CHANNEL_BUILD)
read_db $build/synth/1_synth.odb
source flow/ldm_channel/setup.tcl
read_sdc constraints/ldm_channel.func.sdc

# tie cells, then synthesis buffers
set cell_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $cell_library/sg13g2_tiehi/L_HI
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# outline from the synthesized area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_dfrbp_} [$master getName] sg13g2_sdfrbp_ twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set macro [[ord::get_db] findMaster $::env(SRAM_MACRO)]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil((2 * $macro_width + $::env(MACRO_CHANNEL)) / $site_width) * $site_width}]
set free_area [expr {$cell_area * (1 + $::env(TREE_AND_REPAIR_PCT) / 100.0) / ($::env(UTILIZATION_PCT) / 100.0)}]
set core_height [expr {ceil(($free_area + 4 * $macro_width * $macro_height) / $core_width / $row_height) * $row_height}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "outline: %.0f um2 of cells, band %.2f um, die %.2f x %.2f um" \
  $cell_area [expr {$core_height - 2 * $macro_height}] [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Metal1 to Metal5 tracks follow the cell grid (0.48 um sites, 0.42 um rows), because the kit's
# own pitches miss it and slow the router down.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# cell buffer macros, pins facing the band
set macros [lsort [lmap cell [get_cells -filter "ref_name == $::env(SRAM_MACRO)"] { [sta::sta_to_db_inst $cell] getName }]]
if {[llength $macros] != 4} {
  error "expected four $::env(SRAM_MACRO) macros, found [llength $macros]"
}
set east_x [expr {$core_ux - $macro_width}]
set north_y [expr {$core_uy - $macro_height}]
set corners [list \
  [list $core_lx $north_y R0] \
  [list $east_x $north_y R0] \
  [list $core_lx $core_ly MX] \
  [list $east_x $core_ly MX]]
foreach name $macros corner $corners {
  lassign $corner x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# halos
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins in the channels between macros
set channel_lx [format %.2f [expr {$core_lx + $macro_width + $halo_x}]]
set channel_ux [format %.2f [expr {$east_x - $halo_x}]]
set north_ports {}
set south_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[string match cell_* $name]} {
    lappend north_ports $name
  } elseif {$name ne "core_clk"} {
    lappend south_ports $name
  }
}
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {($core_lx + $core_ux) / 2}] 0] \
  -pin_size {0.3 1.0} -force_to_die_boundary
set_io_pin_constraint -pin_names $north_ports -region top:$channel_lx-$channel_ux
set_io_pin_constraint -pin_names $south_ports -region bottom:$channel_lx-$channel_ux
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

write_db $build/floorplan.odb
