name,figure,value
dbp_tile,bench_latency_cycles,23
dbp_tile,bench_throughput_msps,21601
dbp_tile,cell_area_um2,4864.85
dbp_tile,core_area_um2,6869.72
dbp_tile,die_area_um2,7236.08
dbp_tile,excepted_endpoints,0
dbp_tile,exceptions,2
dbp_tile,hold_slack_ns,0.002793
dbp_tile,period_ns,0.7407
dbp_tile,power_mw,24.5388
dbp_tile,setup_slack_ns,-0.003861
dbp_tile,synth_cells,27967
dbp_tile,timed_endpoints,21720
dbp_tile,wire_length_um,138933
