set build $::env(CHANNEL_BUILD)
read_db $build/scan.odb
source flow/ldm_channel/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the partition's supply pins. They stand at half the kit's usual pitch of
# 75.6 um, because the band has no Metal5 straps and only the Metal1 rails feed them. At 75.6 um over
# 200 cells exceeded the partition's 1.5% share of the drop.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# cell buffer macros
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/pdn.odb
