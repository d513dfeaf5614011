set block [ord::get_db_block]
set die [$block getDieArea]

# the signal inputs of a cell
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# the cell that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the nets from a net back to the register that drives it, through inverters and buffers
proc nets_to_register {net} {
    set nets {}
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            break
        }
        set inputs [signal_inputs $driver]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $nets
}

# the register that drives a net, through inverters and buffers
proc register_driving {net} {
    set driver [driver_of [lindex [nets_to_register $net] end]]
    if {$driver ne "" && [[$driver getMaster] isSequential]} {
        return $driver
    }
    return ""
}

# the registers that a net feeds, through inverters and buffers
proc registers_fed {net} {
    set found {}
    set nets [list $net]
    for {set step 0} {$step < 4 && [llength $nets]} {incr step} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend found $inst
                } elseif {![$master isBlock] && [llength [signal_inputs $inst]] == 1} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    lsort -unique $found
}

# a region of its own for a group of registers
proc keep_in {name box registers} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach register $registers {
        $group addInst $register
    }
    puts [format "regions: %-16s %4d registers in %.3f %.3f %.3f %.3f" $name [llength $registers] $x0 $y0 $x1 $y1]
}

# tiles and spine
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbp_tile"} {
        lappend tiles $inst
    }
}
set die_width [ord::dbu_to_microns [$die xMax]]
set west_edge [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]]
set east_edge [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] xMax }]]]
set spine_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMax }]]]
set spine_top [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMin }]]]

# port register columns
# The input and output registers stand in the west and east margins, beside the ends of the spine where their ports
# are, and may reach past the spine by the reach given.
set reach $::env(PORT_REGISTER_REACH)
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match in_* [$bterm getName]]} {
        lappend inputs {*}[registers_fed $net]
    } elseif {[string match out_* [$bterm getName]]} {
        lappend outputs [register_driving $net]
    }
}
set column_bottom [expr {$spine_bottom - $reach}]
set column_top [expr {$spine_top + $reach}]
keep_in input_column [list 0 $column_bottom $west_edge $column_top] [lsort -unique $inputs]
keep_in output_column [list $east_edge $column_bottom $die_width $column_top] [lsort -unique [lsearch -all -inline -not $outputs {}]]

# feeder registers
# Each tile's feeder register stands in the strip of the spine between the buffer slices and the tile, within the
# tile's width. The placer keeps every other cell out of a region, so the regions leave the middle of the spine
# to the profile register, the enable and the rest of the top.
set strip $::env(FEEDER_STRIP)
foreach tile $tiles {
    set feeders {}
    foreach iterm [$tile getITerms] {
        if {[string match samples_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend feeders [register_driving [$iterm getNet]]
        }
    }
    set box [$tile getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {[ord::dbu_to_microns [$box yMin]] >= $spine_top} {
        set area [list $x0 [expr {$spine_top - $strip}] $x1 $spine_top]
    } else {
        set area [list $x0 $spine_bottom $x1 [expr {$spine_bottom + $strip}]]
    }
    regexp {(\d+)\D*$} [$tile getName] -> index
    keep_in feeder_$index $area [lsort -unique [lsearch -all -inline -not $feeders {}]]
}

# enable and broadcast registers
# en_q and profile_q stand at the spine centre, around the profile store, so that the tiles at both ends of the
# rows are equally far from them. The region lies between the feeder strips and reaches the given distance either
# side of the centre.
set centre [expr {$die_width / 2}]
set reach $::env(BROADCAST_REACH)
set broadcast {}
foreach tile $tiles {
    foreach iterm [$tile getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "enable" || [string match profile* $pin]) && [$iterm getNet] ne "NULL"} {
            lappend broadcast [register_driving [$iterm getNet]]
        }
    }
}
keep_in broadcast [list [expr {$centre - $reach}] [expr {$spine_bottom + $strip}] [expr {$centre + $reach}] [expr {$spine_top - $strip}]] \
    [lsort -unique [lsearch -all -inline -not $broadcast {}]]

# buses on the upper layers
# The write data from the input column to the slices, the results from the tiles to the output column and the
# broadcast from the spine centre to the tiles run up to 300 um. They keep to the layers of BUS_LAYERS, so that
# estimates and repairs see the wires that they will have, and buffers put into them later take the same layers.
# Over the tiles only the free M6 bands and M7 are open to them. Where they pass the spine centre they number
# about 600 side by side, more than the spine's M6 tracks between the supply straps, so the spine's M4 carries
# them too: with M6 alone the detailed router was left with 35,000 shorts there.
set buses {}
foreach tile $tiles {
    foreach iterm [$tile getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        if {$pin eq "enable" || [string match profile* $pin]} {
            lappend buses {*}[nets_to_register [$iterm getNet]]
        } elseif {[string match results_out* $pin]} {
            lappend buses [$iterm getNet]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach iterm [$inst getITerms] {
        if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend buses {*}[nets_to_register [$iterm getNet]]
        }
    }
}
set buses [lsort -unique $buses]
set_net_routing -layers $::env(BUS_LAYERS) [lmap net $buses { get_nets [$net getName] }]
puts "guides: [llength $buses] bus nets on $::env(BUS_LAYERS)"
