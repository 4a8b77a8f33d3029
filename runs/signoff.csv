name,figure,value
bce_tile,bench_engine_msps,94.3
bce_tile,bench_full_end_ns,169542
bce_tile,bench_full_start_ns,14913.7
bce_tile,bench_idle_end_ns,407012
bce_tile,bench_idle_start_ns,387014
bce_tile,bench_segment_cycles,319
bce_tile,cell_area_um2,301706
bce_tile,core_area_um2,460821
bce_tile,die_area_um2,472546
bce_tile,excepted_endpoints,0
bce_tile,exceptions,2
bce_tile,hold_slack_ns,0.047917
bce_tile,period_ns,8.51
bce_tile,power_mw,10.2539
bce_tile,setup_slack_ns,0.326707
bce_tile,synth_cells,20464
bce_tile,timed_endpoints,6982
bce_tile,wire_length_um,864146
bce_top,bench_engine_msps,94.3
bce_top,bench_full_end_ns,169542
bce_top,bench_full_start_ns,14913.7
bce_top,bench_idle_end_ns,407012
bce_top,bench_idle_start_ns,387014
bce_top,bench_segment_cycles,319
bce_top,cell_area_um2,922492
bce_top,core_area_um2,7.17461e+06
bce_top,die_area_um2,7.26617e+06
bce_top,excepted_endpoints,338
bce_top,exceptions,10
bce_top,hold_slack_ns,0.051285
bce_top,max_delays_ns,48.51
bce_top,period_ns,8.51
bce_top,power_mw,67.3377
bce_top,setup_slack_ns,0.456618
bce_top,synth_cells,36889
bce_top,timed_endpoints,45771
bce_top,wire_length_um,4.62109e+06
