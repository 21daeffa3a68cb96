source flow/ldm_top/setup.tcl
read_corners
read_db $build/floorplan.odb
read_sdc $sdc
set_dont_use $never_added

# scan flops
# The swap comes ahead of the power grid, since scan_replace crashes on a database that has one.
scan_replace

# self loops until the chains are stitched
set scan_enable [[ord::get_db_block] findNet scan_en]
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*"] {
  set flop [sta::sta_to_db_inst $cell]
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
}

write_db $build/scan.odb
