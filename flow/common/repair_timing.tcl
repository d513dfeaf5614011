# port budgets against the built tree
# The constraints count port delays from the registers' mean clock arrival, which exists only now, so they are read
# again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold
# A level may free the kit's hold cells (HOLD_CELLS) for this repair alone. One such cell takes the place of a
# chain of buffers on a scan hop or a short path and draws less power.
if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
repair_timing_helper
if {[info exists ::env(HOLD_CELLS)]} {
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
detailed_placement
check_placement -verbose
