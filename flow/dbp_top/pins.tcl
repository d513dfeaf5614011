set block [ord::get_db_block]
set die [$block getDieArea]
set die_centre [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set spine_bottom [expr {$::env(SOUTH_MARGIN) + $::env(TILE_HEIGHT)}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]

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

# samples in at the west end of the spine, results out at the east end
# The buffer slices lie in the spine and the port registers beside its ends, so the ports face it. Each output is
# the mirror of the input of the same bit, so that engines placed side by side meet pin to pin.
set inputs [concat [port_bits in_valid] [port_bits in_data]]
set outputs [concat [port_bits out_valid] [port_bits out_data]]
set_io_pin_constraint -pin_names $inputs -region [format "left:%.3f-%.3f" $spine_bottom $spine_top]
set mirrored {}
foreach input $inputs output $outputs {
    lappend mirrored $input $output
}
set_io_pin_constraint -mirrored_pins $mirrored

# clocks, resets, register port and scan at the south edge, under the middle channel
set south [port_bits {clk rst_n cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata scan_en scan_in scan_out}]
set reach $::env(SOUTH_PIN_REACH)
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" [expr {$die_centre - $reach}] [expr {$die_centre + $reach}]]
