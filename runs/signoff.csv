name,figure,value
vhm_bank,bench_cycles,472500
vhm_bank,bench_lane_updates_per_kcycle,654
vhm_bank,bench_lanes,4
vhm_bank,cell_area_um2,1809.17
vhm_bank,core_area_um2,7279.5
vhm_bank,die_area_um2,7652.75
vhm_bank,excepted_endpoints,396
vhm_bank,exceptions,6
vhm_bank,hold_slack_ns,0.00936
vhm_bank,max_delays_ns,1.25
vhm_bank,period_ns,1.25
vhm_bank,power_mw,49.4052
vhm_bank,setup_slack_ns,0.180404
vhm_bank,synth_cells,10335
vhm_bank,timed_endpoints,11254
vhm_bank,wire_length_um,73260.8
vhm_bank_eco,bench_cycles,472824
vhm_bank_eco,bench_lane_updates_per_kcycle,653
vhm_bank_eco,bench_lanes,4
vhm_bank_eco,cell_area_um2,1892.75
vhm_bank_eco,cells_moved_pct,0
vhm_bank_eco,core_area_um2,7279.5
vhm_bank_eco,die_area_um2,7652.75
vhm_bank_eco,excepted_endpoints,396
vhm_bank_eco,exceptions,6
vhm_bank_eco,hold_slack_ns,0.0063
vhm_bank_eco,max_delays_ns,1.25
vhm_bank_eco,period_ns,1.25
vhm_bank_eco,power_mw,49.4736
vhm_bank_eco,setup_slack_ns,0.004576
vhm_bank_eco,synth_cells,10856
vhm_bank_eco,timed_endpoints,11370
vhm_bank_eco,wire_length_um,85978
vhm_ray,bench_cycles,472500
vhm_ray,bench_lane_updates_per_kcycle,654
vhm_ray,bench_lanes,4
vhm_ray,cell_area_um2,6596.17
vhm_ray,core_area_um2,13798.5
vhm_ray,die_area_um2,14379.4
vhm_ray,excepted_endpoints,176
vhm_ray,exceptions,6
vhm_ray,hold_slack_ns,0.009481
vhm_ray,max_delays_ns,1.25
vhm_ray,period_ns,1.25
vhm_ray,power_mw,11.247
vhm_ray,setup_slack_ns,0.022559
vhm_ray,synth_cells,45431
vhm_ray,timed_endpoints,21429
vhm_ray,wire_length_um,175500
vhm_ray_eco,bench_cycles,472824
vhm_ray_eco,bench_lane_updates_per_kcycle,653
vhm_ray_eco,bench_lanes,4
vhm_ray_eco,cell_area_um2,6668.03
vhm_ray_eco,cells_moved_pct,0.0143778
vhm_ray_eco,core_area_um2,13798.5
vhm_ray_eco,die_area_um2,14379.4
vhm_ray_eco,excepted_endpoints,272
vhm_ray_eco,exceptions,6
vhm_ray_eco,hold_slack_ns,0.005196
vhm_ray_eco,max_delays_ns,1.25
vhm_ray_eco,period_ns,1.25
vhm_ray_eco,power_mw,11.3183
vhm_ray_eco,setup_slack_ns,0.024448
vhm_ray_eco,synth_cells,46307
vhm_ray_eco,timed_endpoints,21829
vhm_ray_eco,wire_length_um,179996
vhm_top,bench_cycles,472500
vhm_top,bench_lane_updates_per_kcycle,654
vhm_top,bench_lanes,4
vhm_top,cell_area_um2,3911.46
vhm_top,core_area_um2,75295.8
vhm_top,die_area_um2,76571.8
vhm_top,excepted_endpoints,96
vhm_top,exceptions,8
vhm_top,hold_slack_ns,0.0094
vhm_top,max_delays_ns,1.25
vhm_top,period_ns,1.25
vhm_top,power_mw,213.227
vhm_top,setup_slack_ns,0.20031
vhm_top,synth_cells,14050
vhm_top,timed_endpoints,27341
vhm_top,wire_length_um,259452
vhm_top_eco,bench_cycles,472824
vhm_top_eco,bench_lane_updates_per_kcycle,653
vhm_top_eco,bench_lanes,4
vhm_top_eco,cell_area_um2,3880.34
vhm_top_eco,cells_moved_pct,0
vhm_top_eco,core_area_um2,75295.8
vhm_top_eco,die_area_um2,76571.8
vhm_top_eco,excepted_endpoints,96
vhm_top_eco,exceptions,8
vhm_top_eco,hold_slack_ns,0.003455
vhm_top_eco,max_delays_ns,1.25
vhm_top_eco,period_ns,1.25
vhm_top_eco,power_mw,213.607
vhm_top_eco,setup_slack_ns,0.199058
vhm_top_eco,synth_cells,14060
vhm_top_eco,timed_endpoints,27341
vhm_top_eco,wire_length_um,256480
