set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [expr {$::env(SOUTH_MARGIN) + $::env(TILE_HEIGHT)}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# bits of the named ports, lowest first
proc port_bits {names} {
    set bits {}
    foreach name $names {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list 0 $port]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
                lappend bits [list $index $port]
            }
        }
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# the net of a port
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "pins: port $name has no net"
    }
    return $net
}

# registers and blocks end a search through the logic
proc stops_at {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

# register and block pins on a net's far side, forward to the inputs that it reaches or back to the outputs
# that drive it, through the logic between
proc pins_across {net direction} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set near [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$near} continue
                set inst [$iterm getInst]
                if {[stops_at $inst]} {
                    lappend found $iterm
                } elseif {![dict exists $seen $inst]} {
                    dict set seen $inst 1
                    foreach other [$inst getITerms] {
                        set far [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$far && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# output nets of a register
proc register_outputs {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }
}

# data input net of a register
proc register_data {inst} {
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pins: register [$inst getName] has no data input"
    }
    $iterm getNet
}

# centre of an instance's pin in its master's frame
proc pin_centre {iterm} {
    set box [[$iterm getMTerm] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# count places along a die edge on the tracks of a layer, every k-th track, centred between low and high
proc track_places {layer direction low high count} {
    set tech [[ord::get_db] getTech]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set coordinates [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    set tracks [lsort -integer -unique [lmap coordinate $coordinates {
        if {$coordinate < $low || $coordinate > $high} continue
        set coordinate
    }]]
    set step [expr {[llength $tracks] / $count}]
    if {$step < 1} {
        error "pins: $count pins do not fit on the [llength $tracks] $layer tracks from [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um"
    }
    set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [ord::dbu_to_microns [lindex $tracks [expr {$first + $index * $step}]]]
    }
    return $places
}

# pins along a die edge, each at its place on that edge
proc place_along {pins layer side places} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin $pins place $places {
        switch $side {
            west { set location [list [ord::dbu_to_microns [$die xMin]] $place] }
            east { set location [list [ord::dbu_to_microns [$die xMax]] $place] }
            south { set location [list $place [ord::dbu_to_microns [$die yMin]]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    }
}

# samples in on the west, each facing the buffer write
# Each sample bit passes its input register to one buffer slice pin. The slices stand side by side at the spine's
# height, mirrored as SLICE_ORIENTATION gives, so the bits take the order of their slice pins from south to north,
# the four slices' bits of one pin side by side, and in_valid the place of the write controls that it reaches.
# They stand SAMPLE_PIN_PITCH apart around the slice pins' mean height, so that the write data keep to the middle
# of the spine, clear of the feeder strips and the tiles' pins at its edges.
set slice_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set slice_bottom [expr {$spine_middle - $slice_height / 2}]
set keyed {}
foreach port [port_bits {in_valid in_data}] {
    set heights {}
    set slices {}
    foreach register [lsort -unique [lmap iterm [pins_across [port_net $port] forward] { $iterm getInst }]] {
        foreach net [register_outputs $register] {
            foreach iterm [pins_across $net forward] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
                set y [ord::dbu_to_microns [lindex [pin_centre $iterm] 1]]
                if {$::env(SLICE_ORIENTATION) eq "MX"} {
                    set y [expr {$slice_height - $y}]
                }
                lappend heights $y
                lappend slices [$inst getName]
            }
        }
    }
    if {![llength $heights]} {
        error "pins: $port reaches no buffer slice behind its register"
    }
    set height [expr {$slice_bottom + [tcl::mathop::+ {*}$heights] / [llength $heights]}]
    lappend keyed [list $height [lindex [lsort $slices] 0] $port]
}
set inputs [lmap item [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]
set centre [expr {[tcl::mathop::+ {*}[lmap item $keyed { lindex $item 0 }]] / [llength $keyed]}]
set half [expr {[llength $inputs] * $::env(SAMPLE_PIN_PITCH) / 2}]
place_along $inputs $::env(PORT_PIN_LAYER) west \
    [track_places $::env(PORT_PIN_LAYER) y [expr {$centre - $half}] [expr {$centre + $half}] [llength $inputs]]

# results out on the east, facing the output register column
# A result bit comes from a tile's result pin through its output register. The buses of the upper row come down
# into the spine and run east, those of the lower row come up, so the bits of the westmost tile run next to the
# spine's middle and each tile's bits keep the order of its pins from west to east. The east edge takes the upper
# row's bits north of out_valid and the lower row's south of it, in that order from the middle out.
set upper {}
set lower {}
foreach port [port_bits out_data] {
    set tile_pins {}
    foreach source [pins_across [port_net $port] back] {
        set register [$source getInst]
        if {![[$register getMaster] isSequential]} continue
        foreach pin [pins_across [register_data $register] back] {
            if {[[[$pin getInst] getMaster] getName] eq "dbp_tile"} {
                lappend tile_pins $pin
            }
        }
    }
    if {[llength $tile_pins] != 1} {
        error "pins: $port comes from [llength $tile_pins] tile pins through its output register"
    }
    set pin [lindex $tile_pins 0]
    if {![regexp {(\d+)\D*$} [[$pin getInst] getName] -> tile]} {
        error "pins: tile [[$pin getInst] getName] has no index"
    }
    set column [expr {$tile < 4 ? $tile : 7 - $tile}]
    set key [list $column [lindex [pin_centre $pin] 0] $port]
    if {$tile < 4} {
        lappend upper $key
    } else {
        lappend lower $key
    }
}
set upper [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $upper]] { lindex $item 2 }]
set lower [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $lower]] { lindex $item 2 }]
set outputs [concat [lreverse $lower] [port_bits out_valid] $upper]
place_along $outputs $::env(PORT_PIN_LAYER) east [track_places $::env(PORT_PIN_LAYER) y $spine_bottom $spine_top [llength $outputs]]

# clocks, resets, register port and scan on the south edge, at the centre
# The register port stands at the spine centre, above the middle channel, so its pins, the clocks, the resets and
# scan_en take the middle, the inputs west of the outputs. The scan ports of each tile's chains stand on the side of
# the tile's column, with the cfg_clk chain beside the register port.
set west_chains {}
set east_chains {}
set port_chains {}
foreach scan_in [port_bits scan_in] {
    regexp {\[(\d+)\]$} $scan_in -> chain
    set pair [list $scan_in "scan_out\[$chain\]"]
    set net [[$block findBTerm $scan_in] getNet]
    set tiles {}
    if {$net ne "NULL"} {
        set tiles [lsort -unique [lmap iterm [pins_across $net forward] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne "dbp_tile"} continue
            set inst
        }]]
    }
    if {![llength $tiles]} {
        lappend port_chains {*}$pair
        continue
    }
    regexp {(\d+)\D*$} [[lindex $tiles 0] getName] -> tile
    set column [expr {$tile < 4 ? $tile : 7 - $tile}]
    if {$column < 2} {
        lappend west_chains [list $column $chain $pair]
    } else {
        lappend east_chains [list $column $chain $pair]
    }
}
set south {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $west_chains]] {
    lappend south {*}[lindex $item 2]
}
lappend south {*}[port_bits {cfg_wdata cfg_addr cfg_write cfg_req cfg_rst_n cfg_clk}]
lappend south {*}[port_bits {scan_en rst_n clk}]
lappend south {*}[port_bits {cfg_ack cfg_rdata}] {*}$port_chains
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $east_chains]] {
    lappend south {*}[lindex $item 2]
}
set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set reach $::env(SOUTH_PIN_REACH)
place_along $south $::env(SOUTH_PIN_LAYER) south \
    [track_places $::env(SOUTH_PIN_LAYER) x [expr {$centre - $reach}] [expr {$centre + $reach}] [llength $south]]

# every signal port placed, once
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] != 1} {
        error "pins: port [$bterm getName] has [llength [$bterm getBPins]] pins"
    }
    incr placed
}
puts "pins: $placed placed, [llength $inputs] west, [llength $outputs] east, [llength $south] south"
