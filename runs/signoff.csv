name,figure,value
eq_tile,cell_area_um2,3196.37
eq_tile,core_area_um2,4785.74
eq_tile,die_area_um2,4938.07
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.005671
eq_tile,period_ns,0.8889
eq_tile,power_mw,11.3853
eq_tile,setup_slack_ns,0.024487
eq_tile,synth_cells,20398
eq_tile,timed_endpoints,12218
eq_tile,wire_length_um,138180
eq_tile_1200,cell_area_um2,3182.45
eq_tile_1200,core_area_um2,4785.74
eq_tile_1200,die_area_um2,4938.07
eq_tile_1200,excepted_endpoints,0
eq_tile_1200,exceptions,2
eq_tile_1200,hold_slack_ns,0.007065
eq_tile_1200,period_ns,0.8333
eq_tile_1200,power_mw,12.2512
eq_tile_1200,setup_slack_ns,0.010813
eq_tile_1200,synth_cells,19628
eq_tile_1200,timed_endpoints,12218
eq_tile_1200,wire_length_um,139589
eq_tile_metal,cell_area_um2,3196.37
eq_tile_metal,core_area_um2,4785.74
eq_tile_metal,die_area_um2,4938.07
eq_tile_metal,excepted_endpoints,0
eq_tile_metal,exceptions,2
eq_tile_metal,hold_slack_ns,0.005671
eq_tile_metal,period_ns,0.8889
eq_tile_metal,power_mw,11.3858
eq_tile_metal,setup_slack_ns,0.024487
eq_tile_metal,synth_cells,20398
eq_tile_metal,timed_endpoints,12218
eq_tile_metal,wire_length_um,138181
eq_tile_metal_1200,cell_area_um2,3182.45
eq_tile_metal_1200,core_area_um2,4785.74
eq_tile_metal_1200,die_area_um2,4938.07
eq_tile_metal_1200,excepted_endpoints,0
eq_tile_metal_1200,exceptions,2
eq_tile_metal_1200,hold_slack_ns,0.007066
eq_tile_metal_1200,period_ns,0.8333
eq_tile_metal_1200,power_mw,12.2517
eq_tile_metal_1200,setup_slack_ns,0.010813
eq_tile_metal_1200,synth_cells,19628
eq_tile_metal_1200,timed_endpoints,12218
eq_tile_metal_1200,wire_length_um,139591
shamal_eq,bench_latency_cycles,10
shamal_eq,bench_samples_per_cycle,16
shamal_eq,cell_area_um2,3218.19
shamal_eq,core_area_um2,113162
shamal_eq,die_area_um2,113376
shamal_eq,excepted_endpoints,1108
shamal_eq,exceptions,11
shamal_eq,hold_slack_ns,0.019099
shamal_eq,max_delays_ns,30.8889
shamal_eq,period_ns,0.8889
shamal_eq,power_mw,195.749
shamal_eq,setup_slack_ns,0.020313
shamal_eq,synth_cells,8409
shamal_eq,timed_endpoints,27248
shamal_eq,wire_length_um,383044
shamal_eq_1200,bench_latency_cycles,10
shamal_eq_1200,bench_samples_per_cycle,16
shamal_eq_1200,cell_area_um2,2993.97
shamal_eq_1200,core_area_um2,113162
shamal_eq_1200,die_area_um2,113376
shamal_eq_1200,excepted_endpoints,1108
shamal_eq_1200,exceptions,11
shamal_eq_1200,hold_slack_ns,0.015807
shamal_eq_1200,max_delays_ns,29.5533
shamal_eq_1200,period_ns,0.8333
shamal_eq_1200,power_mw,210.321
shamal_eq_1200,setup_slack_ns,0.007663
shamal_eq_1200,synth_cells,7774
shamal_eq_1200,timed_endpoints,27248
shamal_eq_1200,wire_length_um,371066
shamal_eq_eco2,bench_latency_cycles,10
shamal_eq_eco2,bench_samples_per_cycle,16
shamal_eq_eco2,cell_area_um2,3219.12
shamal_eq_eco2,core_area_um2,113162
shamal_eq_eco2,die_area_um2,113376
shamal_eq_eco2,excepted_endpoints,1124
shamal_eq_eco2,exceptions,11
shamal_eq_eco2,hold_slack_ns,0.018294
shamal_eq_eco2,max_delays_ns,30.8889
shamal_eq_eco2,period_ns,0.8889
shamal_eq_eco2,power_mw,195.757
shamal_eq_eco2,setup_slack_ns,0.020145
shamal_eq_eco2,synth_cells,8207
shamal_eq_eco2,timed_endpoints,27248
shamal_eq_eco2,wire_length_um,384234
shamal_eq_eco2_1200,bench_latency_cycles,10
shamal_eq_eco2_1200,bench_samples_per_cycle,16
shamal_eq_eco2_1200,cell_area_um2,2994.91
shamal_eq_eco2_1200,core_area_um2,113162
shamal_eq_eco2_1200,die_area_um2,113376
shamal_eq_eco2_1200,excepted_endpoints,1124
shamal_eq_eco2_1200,exceptions,11
shamal_eq_eco2_1200,hold_slack_ns,0.018454
shamal_eq_eco2_1200,max_delays_ns,29.5533
shamal_eq_eco2_1200,period_ns,0.8333
shamal_eq_eco2_1200,power_mw,210.33
shamal_eq_eco2_1200,setup_slack_ns,0.003021
shamal_eq_eco2_1200,synth_cells,7770
shamal_eq_eco2_1200,timed_endpoints,27248
shamal_eq_eco2_1200,wire_length_um,372491
