name,figure,value
eq_tile,cell_area_um2,3102.35
eq_tile,core_area_um2,4785.74
eq_tile,die_area_um2,4938.07
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.006695
eq_tile,period_ns,0.8889
eq_tile,power_mw,12.6254
eq_tile,setup_slack_ns,0.030391
eq_tile,synth_cells,19244
eq_tile,timed_endpoints,13446
eq_tile,wire_length_um,128017
shamal_eq,bench_latency_cycles,10
shamal_eq,bench_samples_per_cycle,16
shamal_eq,cell_area_um2,3112.41
shamal_eq,core_area_um2,113162
shamal_eq,die_area_um2,113376
shamal_eq,excepted_endpoints,1108
shamal_eq,exceptions,11
shamal_eq,hold_slack_ns,0.01912
shamal_eq,max_delays_ns,30.8889
shamal_eq,period_ns,0.8889
shamal_eq,power_mw,215.612
shamal_eq,setup_slack_ns,0.023278
shamal_eq,synth_cells,8421
shamal_eq,timed_endpoints,27248
shamal_eq,wire_length_um,375726
shamal_eq_eco1,bench_latency_cycles,10
shamal_eq_eco1,bench_samples_per_cycle,16
shamal_eq_eco1,cell_area_um2,3112.66
shamal_eq_eco1,core_area_um2,113162
shamal_eq_eco1,die_area_um2,113376
shamal_eq_eco1,excepted_endpoints,1108
shamal_eq_eco1,exceptions,11
shamal_eq_eco1,hold_slack_ns,0.01912
shamal_eq_eco1,max_delays_ns,30.8889
shamal_eq_eco1,period_ns,0.8889
shamal_eq_eco1,power_mw,215.614
shamal_eq_eco1,setup_slack_ns,0.023277
shamal_eq_eco1,synth_cells,8154
shamal_eq_eco1,timed_endpoints,27248
shamal_eq_eco1,wire_length_um,376270
