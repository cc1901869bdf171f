name,figure,value
pdaf_tile,bench_latency_cycles,20
pdaf_tile,cell_area_um2,2822.4
pdaf_tile,core_area_um2,4512.51
pdaf_tile,die_area_um2,4807.38
pdaf_tile,excepted_endpoints,272
pdaf_tile,exceptions,6
pdaf_tile,hold_slack_ns,0.00607
pdaf_tile,max_delays_ns,0.88889
pdaf_tile,period_ns,0.88889
pdaf_tile,power_mw,7.58371
pdaf_tile,setup_slack_ns,0
pdaf_tile,synth_cells,14620
pdaf_tile,timed_endpoints,17022
pdaf_tile,wire_length_um,64287.1
pdaf_tile_1200,bench_latency_cycles,20
pdaf_tile_1200,cell_area_um2,2822.47
pdaf_tile_1200,core_area_um2,4512.51
pdaf_tile_1200,die_area_um2,4807.38
pdaf_tile_1200,excepted_endpoints,272
pdaf_tile_1200,exceptions,6
pdaf_tile_1200,hold_slack_ns,0.006566
pdaf_tile_1200,max_delays_ns,0.83333
pdaf_tile_1200,period_ns,0.83333
pdaf_tile_1200,power_mw,7.97405
pdaf_tile_1200,setup_slack_ns,0
pdaf_tile_1200,synth_cells,14576
pdaf_tile_1200,timed_endpoints,16974
pdaf_tile_1200,wire_length_um,63092.7
pdaf_tile_eco,bench_latency_cycles,20
pdaf_tile_eco,cell_area_um2,2784.9
pdaf_tile_eco,core_area_um2,4512.51
pdaf_tile_eco,die_area_um2,4807.38
pdaf_tile_eco,excepted_endpoints,272
pdaf_tile_eco,exceptions,6
pdaf_tile_eco,hold_slack_ns,0.008147
pdaf_tile_eco,max_delays_ns,0.88889
pdaf_tile_eco,period_ns,0.88889
pdaf_tile_eco,power_mw,7.47856
pdaf_tile_eco,setup_slack_ns,0
pdaf_tile_eco,synth_cells,14579
pdaf_tile_eco,timed_endpoints,16894
pdaf_tile_eco,wire_length_um,63254.1
pdaf_top,bench_input_beats_per_kcycle,1000
pdaf_top,cell_area_um2,4061.38
pdaf_top,core_area_um2,119042
pdaf_top,die_area_um2,122068
pdaf_top,excepted_endpoints,4581
pdaf_top,exceptions,9
pdaf_top,hold_slack_ns,0.001309
pdaf_top,max_delays_ns,0.88889
pdaf_top,period_ns,0.88889
pdaf_top,power_mw,117.239
pdaf_top,setup_slack_ns,0
pdaf_top,synth_cells,14516
pdaf_top,timed_endpoints,16723
pdaf_top,wire_length_um,403082
pdaf_top_1200,bench_input_beats_per_kcycle,1000
pdaf_top_1200,cell_area_um2,4045.69
pdaf_top_1200,core_area_um2,119042
pdaf_top_1200,die_area_um2,122068
pdaf_top_1200,excepted_endpoints,4581
pdaf_top_1200,exceptions,9
pdaf_top_1200,hold_slack_ns,0.006088
pdaf_top_1200,max_delays_ns,0.83333
pdaf_top_1200,period_ns,0.83333
pdaf_top_1200,power_mw,121.468
pdaf_top_1200,setup_slack_ns,0.039536
pdaf_top_1200,synth_cells,14607
pdaf_top_1200,timed_endpoints,16723
pdaf_top_1200,wire_length_um,389741
pdaf_top_1200_eco,bench_input_beats_per_kcycle,1000
pdaf_top_1200_eco,cell_area_um2,4038.59
pdaf_top_1200_eco,core_area_um2,119042
pdaf_top_1200_eco,die_area_um2,122068
pdaf_top_1200_eco,excepted_endpoints,4581
pdaf_top_1200_eco,exceptions,9
pdaf_top_1200_eco,hold_slack_ns,0.003278
pdaf_top_1200_eco,max_delays_ns,0.83333
pdaf_top_1200_eco,period_ns,0.83333
pdaf_top_1200_eco,power_mw,121.118
pdaf_top_1200_eco,setup_slack_ns,0.043635
pdaf_top_1200_eco,synth_cells,14468
pdaf_top_1200_eco,timed_endpoints,16723
pdaf_top_1200_eco,wire_length_um,393405
pdaf_top_eco,bench_input_beats_per_kcycle,1000
pdaf_top_eco,cell_area_um2,4079.12
pdaf_top_eco,core_area_um2,119042
pdaf_top_eco,die_area_um2,122068
pdaf_top_eco,excepted_endpoints,4581
pdaf_top_eco,exceptions,9
pdaf_top_eco,hold_slack_ns,0.004095
pdaf_top_eco,max_delays_ns,0.88889
pdaf_top_eco,period_ns,0.88889
pdaf_top_eco,power_mw,117.535
pdaf_top_eco,setup_slack_ns,0.020466
pdaf_top_eco,synth_cells,14574
pdaf_top_eco,timed_endpoints,16723
pdaf_top_eco,wire_length_um,401771
