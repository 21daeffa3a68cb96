set build $::env(CHANNEL_BUILD)
read_db $build/pdn.odb
source flow/ldm_channel/setup.tcl

# constraints
# CI stops here on a constraint that matches nothing or an endpoint left unconstrained.
utl::teeStringBegin
read_sdc constraints/ldm_channel.func.sdc
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
set problems [utl::teeStringEnd]
if {[regexp -line {not found|unconstrained|unclocked|loop} $problems line]} {
  error "constraints: $line"
}

# port buffers
buffer_ports

# global placement
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical repair
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair, clocks still ideal
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# supply check on the placed cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max > $build/reports/place_slack.rpt
report_tns -max >> $build/reports/place_slack.rpt
report_worst_slack -min >> $build/reports/place_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end \
  > $build/reports/place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $build/reports/place_setup.rpt
utl::redirectFileBegin $build/reports/place_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
