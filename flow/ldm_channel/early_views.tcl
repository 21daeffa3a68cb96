set build $::env(CHANNEL_BUILD)
read_db $build/place.odb

# Each Liberty view comes from a session with its own corner alone, because a session with
# several corners gives the fast view the slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
set conditions [dict create slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}]
lassign [dict get $conditions $corner] cell_condition sram_condition
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_${cell_condition}.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(SRAM_MACRO)_${corner}_${sram_condition}.lib
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc constraints/ldm_channel.func.sdc

# temporary clock tree
# The placed partition has no clock tree, and its bare clock net would put about 8 ns into every arc.
# A tree is built in this session only and is not written back, so the views are estimates.
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
set_propagated_clock [all_clocks]

# The top derates the model's arcs itself, so the partition's own derates stay out of them.
unset_timing_derate

estimate_parasitics -placement
file mkdir $build/early_views
write_timing_model -library_name ldm_channel_$corner $build/early_views/ldm_channel_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $build/early_views/ldm_channel.lef
}
