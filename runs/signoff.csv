name,figure,value
te_part,bench_axi_beat_pct,100
te_part,bench_axi_beats_per_cycle,0.999
te_part,bench_cycles,8385
te_part,bench_flits_per_cycle,0.432
te_part,bench_packets_per_group,0.099
te_part,bench_peak_dropped_groups,0
te_part,bench_peak_groups_per_us,3600
te_part,bench_retire_groups_per_us,3000
te_part,bench_sustained_beat_pct,100
te_part,bench_sustained_offered_flits_per_cycle,2.507
te_part,cell_area_um2,4608.46
te_part,core_area_um2,10603.6
te_part,die_area_um2,11070.5
te_part,excepted_endpoints,800
te_part,exceptions,10
te_part,hold_slack_ns,0.006208
te_part,max_delays_ns,1.111
te_part,period_ns,1.111
te_part,power_mw,48.5585
te_part,setup_slack_ns,0.009706
te_part,synth_cells,26224
te_part,timed_endpoints,31278
te_part,wire_length_um,192140
te_top,bench_axi_beat_pct,100
te_top,bench_axi_beats_per_cycle,0.999
te_top,bench_cycles,8385
te_top,bench_flits_per_cycle,0.432
te_top,bench_packets_per_group,0.099
te_top,bench_peak_dropped_groups,0
te_top,bench_peak_groups_per_us,3600
te_top,bench_retire_groups_per_us,3000
te_top,bench_sustained_beat_pct,100
te_top,bench_sustained_offered_flits_per_cycle,2.507
te_top,cell_area_um2,2815.56
te_top,core_area_um2,85405.2
te_top,die_area_um2,86862.4
te_top,excepted_endpoints,20
te_top,exceptions,9
te_top,hold_slack_ns,0.008738
te_top,max_delays_ns,1.111
te_top,period_ns,1.111
te_top,power_mw,232.369
te_top,setup_slack_ns,0.025075
te_top,synth_cells,16638
te_top,timed_endpoints,18687
te_top,wire_length_um,257333
