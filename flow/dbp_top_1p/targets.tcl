# floorplan and scan targets of the one-position top, for scripts/check_floorplan
# The top's own logic is about half the two-position top's in nearly the same room, so its placed utilization of the
# core that macros leave lies near 5%.
set targets [dict create \
    utilization {0.03 0.70} \
    aspect {1.3 1.7} \
    top_layer M7 \
    supply_pin_layer M9 \
    macro_orientations {R0 MX} \
    block dbp_tile \
    block_orientations {upper R0 lower MX} \
    channel 12.0 \
    spine_macros {fakeregfile_128x64 fakeram7_128x64} \
    scan_flops SDFH* \
    spares spare_* \
    scan_enable scan_en \
    scan_chains 17 \
    scan_plain {*_sync.first_q* *_sync.second_q* u_core_reset.* u_cfg_reset.*} \
]

# edges by port name; the first pattern that matches decides
set sides {
    in_* west
    out_* east
    * south
}

# the top has no ports that face each other across a channel
set facing {}

# views
set lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lefs $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
lappend lefs $::env(TILE_ABSTRACT)/dbp_tile.lef
