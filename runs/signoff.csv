name,figure,value
tmu,bench_tdp_cycles,272
tmu,cell_area_um2,8913.8
tmu,core_area_um2,25444.7
tmu,die_area_um2,26157.6
tmu,excepted_endpoints,248
tmu,exceptions,14
tmu,hold_slack_ns,0.006471
tmu,max_delays_ns,1.359
tmu,period_ns,0.909
tmu,power_mw,101.765
tmu,setup_slack_ns,0.010406
tmu,synth_cells,59757
tmu,timed_endpoints,30782
tmu,wire_length_um,397468
