source flow/ldm_top/setup.tcl
read_corners
read_db $build/pdn.odb
read_sdc $sdc
set_dont_use $never_added
source $platform/setRC.tcl

# The kit's fanout limit of 8 is a library default, which repair does not read.
set_max_fanout 8 [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# synchronizer nets
# The net from each first stage is left untouched, because timing-driven placement put a buffer
# between two synchronizer stages, which the chains and the crossing checks then no longer recognized.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Q]
  if {[regexp {(^|\.)first_stage(\$|\\|$)} [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend synchronizer_nets [$output getNet]
  }
}
foreach net $synchronizer_nets {
  $net setDoNotTouch 1
}

# channel regions
if {$::env(STRIP_REGIONS) > 0} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_bottom [[$block getCoreArea] yMin]
  set half_width [expr {round($::env(STRIP_REGIONS) * $dbu / 2)}]
  set index 0
  foreach channel [instances_of ldm_channel] {
    set box [$channel getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set region [odb::dbRegion_create $block channel_region_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$centre - $half_width}] $core_bottom [expr {$centre + $half_width}] [$box yMin]
    set group [odb::dbGroup_create $region channel_group_$index]
    set prefixes [list "u_core_merge.gen_skid\[$index\]." "u_enh_merge.gen_skid\[$index\]." \
      "gen_bridge\[$index\]." "u_ahb_regs.gen_staging\[$index\]."]
    set members 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    puts "channel region $index: $members cells"
    incr index
  }
}

# ports from a first placement
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_ports

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains, stitched by location
source flow/scan_stitch.tcl
foreach net $synchronizer_nets {
  $net setDoNotTouch 0
}
stitch_scan_chains $build/scan_chains.txt {core_clk {0 1 2 3 4 5 6 7} hclk {8 9}} [instances_of ldm_channel]
foreach net $synchronizer_nets {
  $net setDoNotTouch 1
}

# The regions are removed before repair, because repair_design stopped on a buffer inside one
# (RSZ-2008, run T8).
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# port buffers and electrical repair
# Long wires are buffered at 600 um and slews held to 60% of the Liberty limit, because weak gates
# drove 3 mm nets along the strip at the edge of the 2.5 ns limit.
buffer_ports

# sram outputs
# Each A_DOUT pin gets a buffer at the pin, because the macro output is limited to 64 fF and one such
# net reached 102 fF after repair (run T5).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_macro"] -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] -buffer_name sram_output -net_name sram_output_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
repair_design -max_wire_length 600 -slew_margin 40

# setup repair, clocks still ideal
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "corner $corner: setup wns [format %.3f [sta::worst_slack -max -corner $corner]] tns [format %.3f [sta::total_negative_slack -max -corner $corner]]\
    hold wns [format %.3f [sta::worst_slack -min -corner $corner]]"
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_design_area

write_db $build/place.odb
