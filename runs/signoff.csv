name,figure,value
eq_tile,cell_area_um2,3221.92
eq_tile,core_area_um2,4785.74
eq_tile,die_area_um2,4938.07
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.008052
eq_tile,period_ns,0.8889
eq_tile,power_mw,11.5494
eq_tile,setup_slack_ns,0.039135
eq_tile,synth_cells,20398
eq_tile,timed_endpoints,12218
eq_tile,wire_length_um,137834
eq_tile_metal,cell_area_um2,3221.92
eq_tile_metal,core_area_um2,4785.74
eq_tile_metal,die_area_um2,4938.07
eq_tile_metal,excepted_endpoints,0
eq_tile_metal,exceptions,2
eq_tile_metal,hold_slack_ns,0.008052
eq_tile_metal,period_ns,0.8889
eq_tile_metal,power_mw,11.5499
eq_tile_metal,setup_slack_ns,0.039144
eq_tile_metal,synth_cells,20398
eq_tile_metal,timed_endpoints,12218
eq_tile_metal,wire_length_um,137834
shamal_eq,bench_latency_cycles,10
shamal_eq,bench_samples_per_cycle,16
shamal_eq,cell_area_um2,3017.65
shamal_eq,core_area_um2,113162
shamal_eq,die_area_um2,113376
shamal_eq,excepted_endpoints,1108
shamal_eq,exceptions,11
shamal_eq,hold_slack_ns,0.01917
shamal_eq,max_delays_ns,30.8889
shamal_eq,period_ns,0.8889
shamal_eq,power_mw,198.228
shamal_eq,setup_slack_ns,0.01896
shamal_eq,synth_cells,8342
shamal_eq,timed_endpoints,27248
shamal_eq,wire_length_um,367949
