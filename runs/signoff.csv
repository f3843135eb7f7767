name,figure,value
irec,bench_dc_mb_cycles,96
irec,bench_mb_cycles,192
irec,bench_narrow_mb_cycles,96
irec,cell_area_um2,2.72821e+06
irec,core_area_um2,5.24646e+06
irec,die_area_um2,5.25814e+06
irec,excepted_endpoints,242
irec,exceptions,22
irec,hold_slack_ns,-0.188301
irec,max_delays_ns,7.5
irec,period_ns,7.518
irec,power_mw,148.08
irec,setup_slack_ns,-3.44311
irec,synth_cells,180576
irec,timed_endpoints,152504
irec,wire_length_um,1.20797e+07
