name,figure,value
ldm_channel,bench_cell_cycles,5
ldm_channel,bench_enh_latency_cycles,14
ldm_channel,cell_area_um2,678567
ldm_channel,core_area_um2,3.26158e+06
ldm_channel,die_area_um2,3.31375e+06
ldm_channel,excepted_endpoints,8
ldm_channel,exceptions,3
ldm_channel,hold_slack_ns,0.032217
ldm_channel,period_ns,11.574
ldm_channel,power_mw,30.3958
ldm_channel,setup_slack_ns,0.292025
ldm_channel,synth_cells,79404
ldm_channel,timed_endpoints,15934
ldm_channel,wire_length_um,2.4162e+06
ldm_top,bench_cell_cycles,12.83
ldm_top,cell_area_um2,916740
ldm_top,core_area_um2,1.59516e+07
ldm_top,die_area_um2,1.60598e+07
ldm_top,excepted_endpoints,1486
ldm_top,exceptions,22
ldm_top,hold_slack_ns,0.003453
ldm_top,max_delays_ns,31.574
ldm_top,period_ns,11.574
ldm_top,power_mw,134.059
ldm_top,setup_slack_ns,0.019423
ldm_top,synth_cells,23478
ldm_top,timed_endpoints,41406
ldm_top,wire_length_um,5.26124e+06
