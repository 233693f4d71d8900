name,figure,value
minv,bench_channel_cycles,11103
minv,bench_channel_period_cycles,10782
minv,cell_area_um2,15579
minv,core_area_um2,47509.8
minv,die_area_um2,49439.5
minv,excepted_endpoints,148
minv,exceptions,18
minv,hold_slack_ns,0.00093
minv,max_delays_ns,1
minv,period_ns,1
minv,power_mw,84.9572
minv,setup_slack_ns,0.016876
minv,synth_cells,105642
minv,timed_endpoints,61302
minv,wire_length_um,673226
