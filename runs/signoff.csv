name,figure,value
m2l_tile,bench_cycles,57216
m2l_tile,bench_interaction_cycles,100
m2l_tile,bench_swap_between_lists_cycles,100
m2l_tile,bench_swap_every_16_cycles,100
m2l_tile,bench_swap_every_1_cycles,100
m2l_tile,bench_swap_every_2_cycles,100
m2l_tile,bench_swap_every_4_cycles,100
m2l_tile,bench_swap_every_8_cycles,100
m2l_tile,cell_area_um2,4296.29
m2l_tile,core_area_um2,7211.15
m2l_tile,die_area_um2,7603.99
m2l_tile,excepted_endpoints,76
m2l_tile,exceptions,15
m2l_tile,hold_slack_ns,0.006975
m2l_tile,max_delays_ns,1
m2l_tile,period_ns,1
m2l_tile,power_mw,14.5545
m2l_tile,setup_slack_ns,0.02076
m2l_tile,synth_cells,30944
m2l_tile,timed_endpoints,14142
m2l_tile,wire_length_um,154962
m2l_tile_vt,bench_cycles,57216
m2l_tile_vt,bench_interaction_cycles,100
m2l_tile_vt,bench_swap_between_lists_cycles,100
m2l_tile_vt,bench_swap_every_16_cycles,100
m2l_tile_vt,bench_swap_every_1_cycles,100
m2l_tile_vt,bench_swap_every_2_cycles,100
m2l_tile_vt,bench_swap_every_4_cycles,100
m2l_tile_vt,bench_swap_every_8_cycles,100
m2l_tile_vt,cell_area_um2,4296.29
m2l_tile_vt,core_area_um2,7211.15
m2l_tile_vt,die_area_um2,7603.99
m2l_tile_vt,excepted_endpoints,76
m2l_tile_vt,exceptions,15
m2l_tile_vt,hold_slack_ns,0.006975
m2l_tile_vt,max_delays_ns,1
m2l_tile_vt,period_ns,1
m2l_tile_vt,power_mw,14.2798
m2l_tile_vt,setup_slack_ns,0.006507
m2l_tile_vt,synth_cells,30944
m2l_tile_vt,timed_endpoints,14142
m2l_tile_vt,wire_length_um,154962
m2l_top,bench_cycles,57216
m2l_top,bench_interaction_cycles,100
m2l_top,bench_swap_between_lists_cycles,100
m2l_top,bench_swap_every_16_cycles,100
m2l_top,bench_swap_every_1_cycles,100
m2l_top,bench_swap_every_2_cycles,100
m2l_top,bench_swap_every_4_cycles,100
m2l_top,bench_swap_every_8_cycles,100
m2l_top,cell_area_um2,7528.24
m2l_top,core_area_um2,91529.7
m2l_top,die_area_um2,94495.2
m2l_top,excepted_endpoints,104
m2l_top,exceptions,15
m2l_top,hold_slack_ns,0.009907
m2l_top,max_delays_ns,1
m2l_top,period_ns,1
m2l_top,power_mw,208.778
m2l_top,setup_slack_ns,0.015684
m2l_top,synth_cells,47094
m2l_top,timed_endpoints,35845
m2l_top,wire_length_um,454150
m2l_top_vt,bench_cycles,57216
m2l_top_vt,bench_interaction_cycles,100
m2l_top_vt,bench_swap_between_lists_cycles,100
m2l_top_vt,bench_swap_every_16_cycles,100
m2l_top_vt,bench_swap_every_1_cycles,100
m2l_top_vt,bench_swap_every_2_cycles,100
m2l_top_vt,bench_swap_every_4_cycles,100
m2l_top_vt,bench_swap_every_8_cycles,100
m2l_top_vt,cell_area_um2,7528.24
m2l_top_vt,core_area_um2,91529.7
m2l_top_vt,die_area_um2,94495.2
m2l_top_vt,excepted_endpoints,104
m2l_top_vt,exceptions,15
m2l_top_vt,hold_slack_ns,0.009734
m2l_top_vt,max_delays_ns,1
m2l_top_vt,period_ns,1
m2l_top_vt,power_mw,206.458
m2l_top_vt,setup_slack_ns,0.011005
m2l_top_vt,synth_cells,47094
m2l_top_vt,timed_endpoints,35845
m2l_top_vt,wire_length_um,454150
