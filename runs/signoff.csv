name,figure,value
dbp_tile,bench_latency_cycles,23
dbp_tile,bench_throughput_msps,21601
dbp_tile,cell_area_um2,4977.55
dbp_tile,core_area_um2,6869.72
dbp_tile,die_area_um2,7236.08
dbp_tile,excepted_endpoints,0
dbp_tile,exceptions,1
dbp_tile,hold_slack_ns,0.002511
dbp_tile,period_ns,0.7407
dbp_tile,power_mw,23.0396
dbp_tile,setup_slack_ns,0.005144
dbp_tile,synth_cells,28579
dbp_tile,timed_endpoints,27060
dbp_tile,wire_length_um,146996
dbp_tile_1p,bench_latency_cycles,25
dbp_tile_1p,bench_throughput_msps,10801
dbp_tile_1p,cell_area_um2,3008.31
dbp_tile_1p,core_area_um2,4278.36
dbp_tile_1p,die_area_um2,4568.56
dbp_tile_1p,excepted_endpoints,0
dbp_tile_1p,exceptions,1
dbp_tile_1p,hold_slack_ns,0.003069
dbp_tile_1p,period_ns,0.7407
dbp_tile_1p,power_mw,14.548
dbp_tile_1p,setup_slack_ns,0.009854
dbp_tile_1p,synth_cells,16343
dbp_tile_1p,timed_endpoints,18410
dbp_tile_1p,wire_length_um,84332.6
dbp_top,bench_latency_cycles,23
dbp_top,bench_throughput_msps,21601
dbp_top,cell_area_um2,2094.62
dbp_top,core_area_um2,89095.4
dbp_top,die_area_um2,90108.1
dbp_top,excepted_endpoints,644
dbp_top,exceptions,22
dbp_top,hold_slack_ns,0.014589
dbp_top,max_delays_ns,0.7407
dbp_top,period_ns,0.7407
dbp_top,power_mw,265.205
dbp_top,setup_slack_ns,0.032329
dbp_top,synth_cells,5619
dbp_top,timed_endpoints,16930
dbp_top,wire_length_um,456596
dbp_top_1_3,bench_latency_cycles,23
dbp_top_1_3,bench_throughput_msps,21601
dbp_top_1_3,cell_area_um2,2094.62
dbp_top_1_3,core_area_um2,89095.4
dbp_top_1_3,die_area_um2,90108.1
dbp_top_1_3,excepted_endpoints,648
dbp_top_1_3,exceptions,21
dbp_top_1_3,hold_slack_ns,0.014598
dbp_top_1_3,max_delays_ns,0.7407
dbp_top_1_3,period_ns,0.7407
dbp_top_1_3,power_mw,267.193
dbp_top_1_3,setup_slack_ns,0.030857
dbp_top_1_3,synth_cells,5641
dbp_top_1_3,timed_endpoints,18969
dbp_top_1_3,wire_length_um,457137
dbp_top_1p,bench_latency_cycles,25
dbp_top_1p,bench_throughput_msps,10801
dbp_top_1p,cell_area_um2,1160.89
dbp_top_1p,core_area_um2,62033.5
dbp_top_1p,die_area_um2,62878.8
dbp_top_1p,excepted_endpoints,648
dbp_top_1p,exceptions,21
dbp_top_1p,hold_slack_ns,0.008076
dbp_top_1p,max_delays_ns,0.7407
dbp_top_1p,period_ns,0.7407
dbp_top_1p,power_mw,158.171
dbp_top_1p,setup_slack_ns,0.089127
dbp_top_1p,synth_cells,3578
dbp_top_1p,timed_endpoints,13451
dbp_top_1p,wire_length_um,234213
