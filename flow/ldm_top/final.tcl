source flow/ldm_top/setup.tcl
read_corners
read_db $build/insertion.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc

# final database, layout and netlist
# Everything is written before extraction, because extraction drops the router's patches.
file mkdir $build/final
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog $build/final/6_final.v

# extracted parasitics, nominal and at each corner
source flow/layout_procs.tcl
extract_corners $build/final/6_final
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/6_final_$corner.spef
}
check_routed_nets [ord::get_db_block] $build/reports/final_annotation.rpt
