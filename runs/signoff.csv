name,figure,value
tmu,bench_tdp_cycles,272
tmu,cell_area_um2,8867.31
tmu,core_area_um2,25444.7
tmu,die_area_um2,26157.6
tmu,excepted_endpoints,248
tmu,exceptions,14
tmu,hold_slack_ns,0.006818
tmu,max_delays_ns,1.359
tmu,period_ns,0.909
tmu,power_mw,101.689
tmu,setup_slack_ns,0.010427
tmu,synth_cells,60023
tmu,timed_endpoints,30784
tmu,wire_length_um,391939
