# setup repair of the placed top
# The buses along the spine leave placement with the buffers of the design repair alone, which are sized for slew
# and length, not time. Setup is repaired here, before the tree, so that the placed design reads what the layout
# can reach, while hold waits for the tree. The step's own session has no cells barred yet.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
