set build $::env(CHANNEL_BUILD)
read_db $build/floorplan.odb
source flow/ldm_channel/setup.tcl
read_sdc constraints/ldm_channel.func.sdc

# scan flops
# scan_replace runs ahead of the power grid, because it crashes on a database that has one.
scan_replace

# self loops until the chains are stitched
set scan_enable [[ord::get_db_block] findNet scan_en]
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*"] {
  set flop [sta::sta_to_db_inst $cell]
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
}

write_db $build/scan.odb
