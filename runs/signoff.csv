name,figure,value
pdaf_tile,bench_latency_cycles,20
pdaf_tile,cell_area_um2,2767.91
pdaf_tile,core_area_um2,4512.51
pdaf_tile,die_area_um2,4807.38
pdaf_tile,excepted_endpoints,272
pdaf_tile,exceptions,6
pdaf_tile,hold_slack_ns,0.004126
pdaf_tile,max_delays_ns,0.88889
pdaf_tile,period_ns,0.88889
pdaf_tile,power_mw,7.44852
pdaf_tile,setup_slack_ns,0
pdaf_tile,synth_cells,14579
pdaf_tile,timed_endpoints,16894
pdaf_tile,wire_length_um,63096.3
