# setup and hold on global routes
# The flow's own repair of this step is skipped, because its design repair buffers against crosstalk. Timing alone
# is repaired here on the parasitics of the global routes, with the sample inputs left to the routed ECO, and the
# nets that it changed are routed again.
source [file join [file dirname [info script]] sample_paths.tcl]
estimate_parasitics -global_routing
set held [hold_back_samples]
repair_timing_helper
release_samples $held
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# sample inputs as the routed ECO takes them
report_checks -path_delay min -from [get_ports {in_valid in_data[*]}] -group_path_count 5 -format end
