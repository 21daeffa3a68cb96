source flow/ldm_top/setup.tcl
read_db $build/eco.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc

# final database, layout and netlist
# Everything is written before extraction, because extraction drops the router's patches.
file mkdir $build/final
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog $build/final/6_final.v

# extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/6_final.spef
