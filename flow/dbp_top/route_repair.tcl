# setup and hold on global routes
# The flow's own repair of this step is skipped, because its design repair buffers against crosstalk. Timing alone
# is repaired here on the parasitics of the global routes, and the nets that it changed are routed again.
estimate_parasitics -global_routing
repair_timing_helper

# hold with more in hand
# Hold on the input registers came out up to 16 ps lower once the routes were extracted than on the global routes,
# as their clock drifts from the register that the input delays refer to and their port buffers' wires shrink. Hold
# is repaired once more here with 20 ps in hand, where the flow's margin is 8.
repair_timing -hold -hold_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
