name,figure,value
lgt_part,bench_latency_cycles,8
lgt_part,bench_rows_per_kcycle,1000
lgt_part,cell_area_um2,2657.8
lgt_part,core_area_um2,6576.75
lgt_part,die_area_um2,6613.49
lgt_part,excepted_endpoints,0
lgt_part,exceptions,2
lgt_part,hold_slack_ns,0.007458
lgt_part,period_ns,0.6667
lgt_part,power_mw,26.1136
lgt_part,setup_slack_ns,0.010476
lgt_part,synth_cells,12872
lgt_part,timed_endpoints,15142
lgt_part,wire_length_um,149906
