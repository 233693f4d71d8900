name,figure,value
minv,bench_channel_cycles,11103
minv,bench_channel_period_cycles,10782
minv,bench_pull_idle_max_cycles,34
minv,bench_pull_idle_min_cycles,27
minv,bench_pull_reset_first_max_cycles,65
minv,bench_pull_reset_first_min_cycles,57
minv,bench_pull_reset_later_max_cycles,57
minv,bench_pull_reset_later_min_cycles,28
minv,cell_area_um2,15500.2
minv,core_area_um2,47509.8
minv,die_area_um2,49439.5
minv,excepted_endpoints,148
minv,exceptions,18
minv,hold_slack_ns,0.00495
minv,max_delays_ns,1
minv,period_ns,1
minv,power_mw,84.7713
minv,setup_slack_ns,0.016354
minv,synth_cells,105836
minv,timed_endpoints,61326
minv,wire_length_um,662709
