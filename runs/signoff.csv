name,figure,value
kangri_mud,bench_iteration_cycles,3301
kangri_mud,bench_lanes,1
kangri_mud,bench_llr_latency_cycles,11
kangri_mud,bench_offset_rise_permille,9
kangri_mud,cell_area_um2,2.16813e+06
kangri_mud,core_area_um2,6.89339e+06
kangri_mud,die_area_um2,7.03151e+06
kangri_mud,die_aspect,1.20014
kangri_mud,excepted_endpoints,6504
kangri_mud,exceptions,12
kangri_mud,hold_slack_ns,0.10172
kangri_mud,iteration_rate_cycles,3301
kangri_mud,max_delays_ns,45
kangri_mud,period_ns,8
kangri_mud,power_mw,111.145
kangri_mud,setup_slack_ns,0.36756
kangri_mud,synth_cells,131704
kangri_mud,timed_endpoints,64496
kangri_mud,wire_length_um,9.3643e+06
kangri_mud_eco,bench_iteration_cycles,3301
kangri_mud_eco,bench_lanes,1
kangri_mud_eco,bench_llr_latency_cycles,11
kangri_mud_eco,bench_offset_rise_permille,9
kangri_mud_eco,cell_area_um2,2.21248e+06
kangri_mud_eco,core_area_um2,6.89339e+06
kangri_mud_eco,die_area_um2,7.03151e+06
kangri_mud_eco,die_aspect,1.20014
kangri_mud_eco,excepted_endpoints,8365
kangri_mud_eco,exceptions,13
kangri_mud_eco,hold_slack_ns,0.101313
kangri_mud_eco,iteration_rate_cycles,3301
kangri_mud_eco,max_delays_ns,45
kangri_mud_eco,period_ns,8
kangri_mud_eco,power_mw,115.248
kangri_mud_eco,setup_slack_ns,0.181899
kangri_mud_eco,synth_cells,131700
kangri_mud_eco,timed_endpoints,64458
kangri_mud_eco,wire_length_um,1.02186e+07
kangri_mud_revb,bench_iteration_cycles,3301
kangri_mud_revb,bench_lanes,1
kangri_mud_revb,bench_llr_latency_cycles,11
kangri_mud_revb,bench_offset_rise_permille,9
kangri_mud_revb,cell_area_um2,2.16072e+06
kangri_mud_revb,core_area_um2,6.37081e+06
kangri_mud_revb,die_area_um2,6.50287e+06
kangri_mud_revb,excepted_endpoints,6504
kangri_mud_revb,exceptions,12
kangri_mud_revb,hold_slack_ns,0.104715
kangri_mud_revb,iteration_rate_cycles,3301
kangri_mud_revb,max_delays_ns,45
kangri_mud_revb,period_ns,8
kangri_mud_revb,power_mw,110.396
kangri_mud_revb,setup_slack_ns,0.287134
kangri_mud_revb,synth_cells,131704
kangri_mud_revb,timed_endpoints,64496
kangri_mud_revb,wire_length_um,9.34282e+06
kangri_mud_revb_eco,bench_iteration_cycles,3301
kangri_mud_revb_eco,bench_lanes,1
kangri_mud_revb_eco,bench_llr_latency_cycles,11
kangri_mud_revb_eco,bench_offset_rise_permille,9
kangri_mud_revb_eco,cell_area_um2,2.19372e+06
kangri_mud_revb_eco,core_area_um2,6.37081e+06
kangri_mud_revb_eco,die_area_um2,6.50287e+06
kangri_mud_revb_eco,excepted_endpoints,8365
kangri_mud_revb_eco,exceptions,13
kangri_mud_revb_eco,hold_slack_ns,0.054931
kangri_mud_revb_eco,iteration_rate_cycles,3301
kangri_mud_revb_eco,max_delays_ns,45
kangri_mud_revb_eco,period_ns,8
kangri_mud_revb_eco,power_mw,112.105
kangri_mud_revb_eco,setup_slack_ns,0.047341
kangri_mud_revb_eco,synth_cells,131700
kangri_mud_revb_eco,timed_endpoints,64458
kangri_mud_revb_eco,wire_length_um,1.01786e+07
