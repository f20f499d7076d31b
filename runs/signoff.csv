name,figure,value
te_part,bench_axi_beat_pct,100
te_part,bench_axi_beats_per_cycle,0.999
te_part,bench_cycles,8385
te_part,bench_flits_per_cycle,0.462
te_part,bench_packets_per_group,0.107
te_part,bench_peak_dropped_groups,0
te_part,bench_peak_groups_per_us,3600
te_part,bench_retire_groups_per_us,3000
te_part,bench_sustained_beat_pct,100
te_part,bench_sustained_offered_flits_per_cycle,2.507
te_part,cell_area_um2,4619.53
te_part,core_area_um2,10625.7
te_part,die_area_um2,11092.9
te_part,excepted_endpoints,802
te_part,exceptions,10
te_part,hold_slack_ns,0.006921
te_part,max_delays_ns,1.111
te_part,period_ns,1.111
te_part,power_mw,48.5534
te_part,setup_slack_ns,0.007163
te_part,synth_cells,26345
te_part,timed_endpoints,31288
te_part,wire_length_um,192558
te_top,bench_axi_beat_pct,100
te_top,bench_axi_beats_per_cycle,0.999
te_top,bench_cycles,8385
te_top,bench_flits_per_cycle,0.462
te_top,bench_packets_per_group,0.107
te_top,bench_peak_dropped_groups,0
te_top,bench_peak_groups_per_us,3600
te_top,bench_retire_groups_per_us,3000
te_top,bench_sustained_beat_pct,100
te_top,bench_sustained_offered_flits_per_cycle,2.507
te_top,cell_area_um2,2728.11
te_top,core_area_um2,85405.2
te_top,die_area_um2,86862.4
te_top,excepted_endpoints,20
te_top,exceptions,9
te_top,hold_slack_ns,0.009228
te_top,max_delays_ns,1.111
te_top,period_ns,1.111
te_top,power_mw,232.321
te_top,setup_slack_ns,0.034072
te_top,synth_cells,16647
te_top,timed_endpoints,18687
te_top,wire_length_um,264126
