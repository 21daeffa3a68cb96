set build $::env(CHANNEL_BUILD)
read_db $build/pdn.odb
source flow/ldm_channel/setup.tcl

# constraints, checked for CI
utl::teeStringBegin
read_sdc constraints/ldm_channel.func.sdc
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
set problems [utl::teeStringEnd]
if {[regexp -line {not found|unconstrained|unclocked|loop} $problems line]} {
  error "constraints: $line"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros [lmap cell [get_cells -filter "ref_name == $::env(SRAM_MACRO)"] { sta::sta_to_db_inst $cell }]

# macro channels
# Soft blockages keep the global placer out of the channels, because logic there crowded their ends
# and overflowed global routing. Port, repair and clock buffers may still go there.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_lx [$die xMin]
set channel_ux [$die xMax]
set band_ly [$die yMin]
set band_uy [$die yMax]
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
foreach {ly uy} [list [$die yMin] $band_ly $band_uy [$die yMax]] {
  set blockage [odb::dbBlockage_create $block $channel_lx $ly $channel_ux $uy]
  $blockage setSoft
}

# cell buffer read registers
# The 2048x64 read takes 9.0 ns of the period at the slow corner, so each read register starts right at
# its A_DOUT pin, just outside the halo, and is held there through global placement.
lassign $::env(MACRO_HALO) halo_x halo_y
set read_registers {}
foreach macro $macros {
  set step [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $macro || ![string match sg13g2_sdf* [[$register getMaster] getName]]} continue
      set y [expr {$pin_y + $step * round(($halo_y + 2) * $dbu) - ($step < 0 ? [[$register getMaster] getHeight] : 0)}]
      $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
      $register setPlacementStatus FIRM
      lappend read_registers $register
    }
  }
}
puts "read registers held at A_DOUT: [llength $read_registers]"

# global placement
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven \
  -pad_left 1 -pad_right 1
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# scan chains, stitched by location
source flow/scan_stitch.tcl
stitch_scan_chains $build/scan_chains.txt {core_clk {0 1 2 3 4 5 6 7}}

# port buffers
buffer_ports
estimate_parasitics -placement

# electrical repair
# Slew and capacitance keep a 20% margin for the long port wires in the channels, which read worse
# once routed.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# setup repair, clocks still ideal
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# supply check on the placed cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max > $build/reports/place_slack.rpt
report_tns -max >> $build/reports/place_slack.rpt
report_worst_slack -min >> $build/reports/place_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end \
  > $build/reports/place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $build/reports/place_setup.rpt
utl::redirectFileBegin $build/reports/place_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
