name,figure,value
irec,bench_dc_mb_cycles,96
irec,bench_mb_cycles,192
irec,bench_narrow_mb_cycles,96
irec,cell_area_um2,2.68569e+06
irec,core_area_um2,5.31921e+06
irec,die_area_um2,5.32998e+06
irec,excepted_endpoints,244
irec,exceptions,22
irec,hold_slack_ns,0.03139
irec,max_delays_ns,7.5
irec,period_ns,7.518
irec,power_mw,141.131
irec,setup_slack_ns,-0.003964
irec,synth_cells,183018
irec,timed_endpoints,154086
irec,wire_length_um,9.71855e+06
