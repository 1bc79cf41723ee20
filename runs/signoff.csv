name,figure,value
sumbing_mc,bench_compound16_cycles,184
sumbing_mc,bench_cycles,11166
sumbing_mc,bench_first_beat_latency,24
sumbing_mc,cell_area_um2,11743.8
sumbing_mc,core_area_um2,40547.4
sumbing_mc,die_area_um2,42323.8
sumbing_mc,excepted_endpoints,952
sumbing_mc,exceptions,28
sumbing_mc,hold_slack_ns,0.005198
sumbing_mc,max_delays_ns,14.8417
sumbing_mc,period_ns,0.84175
sumbing_mc,power_mw,118.119
sumbing_mc,setup_slack_ns,0.010454
sumbing_mc,synth_cells,77412
sumbing_mc,timed_endpoints,42868
sumbing_mc,wire_length_um,462649
sumbing_mc_eco,bench_compound16_cycles,184
sumbing_mc_eco,bench_cycles,11166
sumbing_mc_eco,bench_first_beat_latency,24
sumbing_mc_eco,cell_area_um2,11747.4
sumbing_mc_eco,core_area_um2,40547.4
sumbing_mc_eco,die_area_um2,42323.8
sumbing_mc_eco,excepted_endpoints,956
sumbing_mc_eco,exceptions,28
sumbing_mc_eco,hold_slack_ns,0.005158
sumbing_mc_eco,max_delays_ns,14.8417
sumbing_mc_eco,period_ns,0.84175
sumbing_mc_eco,power_mw,118.125
sumbing_mc_eco,setup_slack_ns,0.010096
sumbing_mc_eco,synth_cells,77417
sumbing_mc_eco,timed_endpoints,42876
sumbing_mc_eco,wire_length_um,462628
