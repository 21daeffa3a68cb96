source flow/ldm_top/setup.tcl
read_corners
read_db $build/scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions from the partitions
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channels [instances_of ldm_channel]
set first [[lindex $channels 0] getBBox]
set second [[lindex $channels 1] getBBox]

# The TopMetal1 pitch is a whole fraction of the partition pitch, with a pair centred in each channel, so
# that the TopMetal2 straps over the partitions are tied to the strip and the band through the channels.
set channel_pitch [expr {([$second xMin] - [$first xMin]) / double($dbu)}]
set channel_centre [expr {([$first xMax] + [$second xMin]) / 2.0 / $dbu}]
set strap_pitch [format %.2f [expr {$channel_pitch / round($channel_pitch / 75.6)}]]
set strap_offset [format %.2f [expr {fmod($channel_centre - 5.5 - $core_left, $strap_pitch)}]]

# One TopMetal2 pair must land in the 20 um band above the partitions, because the band's rails reach
# the rest of the grid only through it. The pitch is kept and the offset moved to put a pair there.
set band_pitch 60.0
set band_offset [format %.2f [expr {fmod([$first yMax] / double($dbu) + 3.0 - $core_bottom, $band_pitch)}]]

# top grid
# The Metal5 straps are 1 um wide and centred between two rails, because near a wider strap pdngen
# drops the stacked vias from the rail to TopMetal1 and leaves the rail open.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal5 -width 1.0 -spacing 2.78 -pitch 45.36 -offset 20.29
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 3.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -spacing 2.0 -pitch $band_pitch -offset $band_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions
define_pdn_grid -name partition -macro -cells ldm_channel
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# reorder srams
# The Metal5 straps stand 40 um apart, because over the macros only Metal5 is left for wires along the
# strip. At 20 um the global route overflowed (run T9).
define_pdn_grid -name sram -macro -cells $sram_macro -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partition keep-outs
# Obstructions keep the top's TopMetal1 straps off the partitions while pdngen runs, because it trims
# a strap only where it would short to a pin.
set keepouts {}
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst $channels {
  set box [$inst getBBox]
  lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $top_metal1 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

write_db $build/pdn.odb
