# port budgets against the built tree
# The constraints count port delays from the registers' mean clock arrival, which exists only now, so they are read
# again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
