set build build/ldm_top
set views build/ldm_channel/views
if {[info exists ::env(CHANNEL_VIEWS)]} {
  set views $::env(CHANNEL_VIEWS)
}
read_db $build/final/6_final.odb

# Each Liberty view comes from a session with its own corner alone, because a session with
# several corners gives the fast view the slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
set conditions [dict create slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}]
lassign [dict get $conditions $corner] cell_condition sram_condition
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_${cell_condition}.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(SRAM_MACRO)_${corner}_${sram_condition}.lib
read_liberty $views/ldm_channel_$corner.lib

# The views are timed without the SDC's driving cells, because write_timing_model would count the
# clock ports' drivers into every arc.
file mkdir $build/views
set sdc [open constraints/ldm_top.func.sdc]
set view_sdc [open $build/views/view_$corner.sdc w]
puts $view_sdc [regsub -all -line {^set_driving_cell .*$} [read $sdc] ""]
close $sdc
close $view_sdc
set ::clock_tree_built 1
read_sdc $build/views/view_$corner.sdc
# extracted parasitics of the corner
if {$corner eq "typ"} {
  read_spef $build/final/6_final.spef
} else {
  read_spef $build/final/6_final_$corner.spef
}
set_propagated_clock [all_clocks]
unset_timing_derate

write_timing_model -library_name ldm_top_$corner $build/views/ldm_top_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $build/views/ldm_top.lef
}
