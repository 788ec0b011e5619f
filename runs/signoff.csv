name,figure,value
tsa_tile,bench_fill_strips_per_cycle,0.5
tsa_tile,bench_macs_per_cycle,96
tsa_tile,bench_scatter_beats_per_cycle,1
tsa_tile,cell_area_um2,3743.72
tsa_tile,core_area_um2,14657.4
tsa_tile,die_area_um2,15180.9
tsa_tile,excepted_endpoints,0
tsa_tile,exceptions,2
tsa_tile,hold_slack_ns,0.006295
tsa_tile,period_ns,1
tsa_tile,power_mw,65.6245
tsa_tile,setup_slack_ns,0.032954
tsa_tile,synth_cells,25366
tsa_tile,timed_endpoints,12724
tsa_tile,wire_length_um,152649
tsa_tile_a1,bench_fill_strips_per_cycle,1
tsa_tile_a1,bench_macs_per_cycle,96
tsa_tile_a1,bench_scatter_beats_per_cycle,1
tsa_tile_a1,cell_area_um2,3743.72
tsa_tile_a1,core_area_um2,14657.4
tsa_tile_a1,die_area_um2,15180.9
tsa_tile_a1,eco_cells_added_moved,0
tsa_tile_a1,excepted_endpoints,0
tsa_tile_a1,exceptions,2
tsa_tile_a1,hold_slack_ns,0.004498
tsa_tile_a1,period_ns,1
tsa_tile_a1,power_mw,65.6254
tsa_tile_a1,setup_slack_ns,0.032954
tsa_tile_a1,synth_cells,25309
tsa_tile_a1,timed_endpoints,12724
tsa_tile_a1,wire_length_um,152660
tsa_top,bench_fill_strips_per_cycle,0.5
tsa_top,bench_macs_per_cycle,96
tsa_top,bench_scatter_beats_per_cycle,1
tsa_top,cell_area_um2,5527.1
tsa_top,core_area_um2,94749.9
tsa_top,die_area_um2,95417
tsa_top,excepted_endpoints,102
tsa_top,exceptions,9
tsa_top,hold_slack_ns,0.004324
tsa_top,max_delays_ns,1
tsa_top,period_ns,1
tsa_top,power_mw,301.706
tsa_top,setup_slack_ns,0.013056
tsa_top,synth_cells,27082
tsa_top,timed_endpoints,31207
tsa_top,wire_length_um,347103
tsa_top_a1,bench_fill_strips_per_cycle,1
tsa_top_a1,bench_macs_per_cycle,96
tsa_top_a1,bench_scatter_beats_per_cycle,1
tsa_top_a1,cell_area_um2,5527.1
tsa_top_a1,core_area_um2,94749.9
tsa_top_a1,die_area_um2,95417
tsa_top_a1,excepted_endpoints,102
tsa_top_a1,exceptions,9
tsa_top_a1,hold_slack_ns,0.004324
tsa_top_a1,max_delays_ns,1
tsa_top_a1,period_ns,1
tsa_top_a1,power_mw,301.71
tsa_top_a1,setup_slack_ns,0.013056
tsa_top_a1,synth_cells,27082
tsa_top_a1,timed_endpoints,31207
tsa_top_a1,wire_length_um,347103
