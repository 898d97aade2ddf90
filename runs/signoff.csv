name,figure,value
eq_tile,cell_area_um2,3256.41
eq_tile,core_area_um2,4785.74
eq_tile,die_area_um2,4938.07
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.002577
eq_tile,period_ns,0.8889
eq_tile,power_mw,12.865
eq_tile,setup_slack_ns,0.021479
eq_tile,synth_cells,20620
eq_tile,timed_endpoints,12218
eq_tile,wire_length_um,141372
eq_tile_1200,cell_area_um2,3217.67
eq_tile_1200,core_area_um2,4785.74
eq_tile_1200,die_area_um2,4938.07
eq_tile_1200,excepted_endpoints,0
eq_tile_1200,exceptions,2
eq_tile_1200,hold_slack_ns,0.005261
eq_tile_1200,period_ns,0.8333
eq_tile_1200,power_mw,14.082
eq_tile_1200,setup_slack_ns,0.011094
eq_tile_1200,synth_cells,19986
eq_tile_1200,timed_endpoints,12218
eq_tile_1200,wire_length_um,140204
eq_tile_metal,cell_area_um2,3256.41
eq_tile_metal,core_area_um2,4785.74
eq_tile_metal,die_area_um2,4938.07
eq_tile_metal,excepted_endpoints,0
eq_tile_metal,exceptions,2
eq_tile_metal,hold_slack_ns,0.002577
eq_tile_metal,period_ns,0.8889
eq_tile_metal,power_mw,12.8656
eq_tile_metal,setup_slack_ns,0.021479
eq_tile_metal,synth_cells,20620
eq_tile_metal,timed_endpoints,12218
eq_tile_metal,wire_length_um,141373
eq_tile_metal_1200,cell_area_um2,3217.67
eq_tile_metal_1200,core_area_um2,4785.74
eq_tile_metal_1200,die_area_um2,4938.07
eq_tile_metal_1200,excepted_endpoints,0
eq_tile_metal_1200,exceptions,2
eq_tile_metal_1200,hold_slack_ns,0.005261
eq_tile_metal_1200,period_ns,0.8333
eq_tile_metal_1200,power_mw,14.0829
eq_tile_metal_1200,setup_slack_ns,0.011094
eq_tile_metal_1200,synth_cells,19986
eq_tile_metal_1200,timed_endpoints,12218
eq_tile_metal_1200,wire_length_um,140202
shamal_eq,bench_latency_cycles,10
shamal_eq,bench_samples_per_cycle,16
shamal_eq,cell_area_um2,3016.59
shamal_eq,core_area_um2,113162
shamal_eq,die_area_um2,113376
shamal_eq,excepted_endpoints,1124
shamal_eq,exceptions,11
shamal_eq,hold_slack_ns,0.016229
shamal_eq,max_delays_ns,30.8889
shamal_eq,period_ns,0.8889
shamal_eq,power_mw,220.789
shamal_eq,setup_slack_ns,0.018335
shamal_eq,synth_cells,8224
shamal_eq,timed_endpoints,27248
shamal_eq,wire_length_um,391564
shamal_eq_1200,bench_latency_cycles,10
shamal_eq_1200,bench_samples_per_cycle,16
shamal_eq_1200,cell_area_um2,3115.41
shamal_eq_1200,core_area_um2,113162
shamal_eq_1200,die_area_um2,113376
shamal_eq_1200,excepted_endpoints,1124
shamal_eq_1200,exceptions,11
shamal_eq_1200,hold_slack_ns,0.018778
shamal_eq_1200,max_delays_ns,29.5533
shamal_eq_1200,period_ns,0.8333
shamal_eq_1200,power_mw,242.024
shamal_eq_1200,setup_slack_ns,0.008613
shamal_eq_1200,synth_cells,7659
shamal_eq_1200,timed_endpoints,27248
shamal_eq_1200,wire_length_um,373655
