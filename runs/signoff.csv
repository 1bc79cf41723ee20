name,figure,value
sumbing_mc,bench_compound16_cycles,184
sumbing_mc,bench_cycles,11166
sumbing_mc,bench_first_beat_latency,24
sumbing_mc,cell_area_um2,11857.6
sumbing_mc,core_area_um2,40547.4
sumbing_mc,die_area_um2,42323.8
sumbing_mc,excepted_endpoints,952
sumbing_mc,exceptions,28
sumbing_mc,hold_slack_ns,0.007284
sumbing_mc,max_delays_ns,14.8417
sumbing_mc,period_ns,0.84175
sumbing_mc,power_mw,118.311
sumbing_mc,setup_slack_ns,0.019971
sumbing_mc,synth_cells,77412
sumbing_mc,timed_endpoints,43056
sumbing_mc,wire_length_um,463708
sumbing_mc_eco,bench_compound16_cycles,184
sumbing_mc_eco,bench_cycles,11166
sumbing_mc_eco,bench_first_beat_latency,24
sumbing_mc_eco,cell_area_um2,11863
sumbing_mc_eco,core_area_um2,40547.4
sumbing_mc_eco,die_area_um2,42323.8
sumbing_mc_eco,excepted_endpoints,956
sumbing_mc_eco,exceptions,28
sumbing_mc_eco,hold_slack_ns,0.007215
sumbing_mc_eco,max_delays_ns,14.8417
sumbing_mc_eco,period_ns,0.84175
sumbing_mc_eco,power_mw,118.318
sumbing_mc_eco,setup_slack_ns,0.015648
sumbing_mc_eco,synth_cells,77417
sumbing_mc_eco,timed_endpoints,43064
sumbing_mc_eco,wire_length_um,463953
sumbing_mc_meco,bench_compound16_cycles,184
sumbing_mc_meco,bench_cycles,11166
sumbing_mc_meco,bench_first_beat_latency,24
sumbing_mc_meco,cell_area_um2,11863
sumbing_mc_meco,core_area_um2,40547.4
sumbing_mc_meco,die_area_um2,42323.8
sumbing_mc_meco,excepted_endpoints,958
sumbing_mc_meco,exceptions,28
sumbing_mc_meco,hold_slack_ns,0.007212
sumbing_mc_meco,max_delays_ns,14.8417
sumbing_mc_meco,period_ns,0.84175
sumbing_mc_meco,power_mw,118.319
sumbing_mc_meco,setup_slack_ns,0.003608
sumbing_mc_meco,synth_cells,77556
sumbing_mc_meco,timed_endpoints,43066
sumbing_mc_meco,wire_length_um,464553
