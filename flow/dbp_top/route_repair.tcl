# setup and hold on global routes
# The flow's own repair of this step is skipped, because its design repair buffers against crosstalk. Timing alone
# is repaired here on the parasitics of the global routes, and the nets that it changed are routed again.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
