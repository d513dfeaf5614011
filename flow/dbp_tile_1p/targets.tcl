# floorplan and scan targets of the tile, for scripts/check_floorplan
set targets [dict create \
    utilization {0.62 0.70} \
    top_layer M6 \
    supply_pin_layer M6 \
    kept_layer M6 \
    kept_share 0.333 \
    macro_orientations {} \
    scan_flops SDFH* \
    spares spare_* \
    scan_enable scan_en \
    link_reach 0.5 \
]

# edges by port name; the first pattern that matches decides
set sides {
    west_* west
    east_* east
    * south
}

# ports that face each other across a channel
set facing {
    west_sample_in east_sample_out
    west_sample_out east_sample_in
    west_power_in east_power_out
    west_power_out east_power_in
}

# views
set lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lefs $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
