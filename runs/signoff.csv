name,figure,value
irec,bench_dc_mb_cycles,96
irec,bench_mb_cycles,192
irec,bench_narrow_mb_cycles,96
irec,cell_area_um2,2.70116e+06
irec,core_area_um2,5.33625e+06
irec,die_area_um2,5.33939e+06
irec,excepted_endpoints,238
irec,exceptions,22
irec,hold_slack_ns,0.016094
irec,max_delays_ns,7.5
irec,period_ns,7.518
irec,power_mw,143.126
irec,setup_slack_ns,-0.286275
irec,synth_cells,183172
irec,timed_endpoints,154371
irec,wire_length_um,9.74598e+06
