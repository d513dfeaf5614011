source $::env(FLOW_COMMON)/scan_swap.tcl

# constraints again
# The scan swap rebuilds every flop under its own name, which drops the crossing exceptions that name the register
# port's flops. Reading the constraints again puts them back on the new flops before the floorplan's SDC is written.
read_sdc $::env(FLOW_SDC)
