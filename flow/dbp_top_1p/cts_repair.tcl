# sample inputs out of the tree's repair
# Hold on a sample input depends on where the routed clock reaches its input register against the registers' mean
# arrival, from which the input delays count, so the routed ECO repairs it. Repaired here and again on global routes
# with a margin for the routes, the two-position top's sample inputs kept about 48 ps more hold than sign-off needed,
# at the cost of their setup.
source [file join [file dirname [info script]] sample_paths.tcl]
set held [hold_back_samples]
source $::env(TWO_POSITION_FLOW)/memory_clocks.tcl
release_samples $held
