read_db $::env(ODB)

# the first northern cell buffer macro, turned so that its pins face the die edge
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"] {
  set macro [sta::sta_to_db_inst $cell]
  if {[$macro getOrient] eq "R0"} break
}
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus LOCKED

write_db $::env(CASE_ODB)
