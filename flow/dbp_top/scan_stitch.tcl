set block [ord::get_db_block]

# the net that a scan port's logic sees, behind a port buffer if one was put in
proc port_inner_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# the input port of a net, straight or behind buffers and inverters
proc port_behind {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set input [[$inst findITerm A] getNet]
            }
        }
        set net $input
    }
    return ""
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nearest-neighbour walk from the flop closest to a point, reversed, so that the chain ends at that point
proc chain_order {flops point} {
    set left [dict create]
    foreach flop $flops {
        dict set left $flop [centre $flop]
    }
    set walk {}
    lassign $point x y
    while {[dict size $left]} {
        set best ""
        set best_distance 0
        dict for {flop place} $left {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        lappend walk $best
        lassign [dict get $left $best] x y
        dict unset left $best
    }
    lreverse $walk
}

# flops sorted along one axis, 0 for x and 1 for y
proc sorted_by {flops axis} {
    set keyed [lmap flop $flops { list [lindex [centre $flop] $axis] $flop }]
    lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

# chain from a net through the flops; returns the net at the end
proc thread {net flops} {
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }
    return $net
}

# scan flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq "clk"} {
        lappend core_flops $inst
    } elseif {$clock eq "cfg_clk"} {
        lappend cfg_flops $inst
    } else {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
}

# tiles by column, west to east, the upper row first in each
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbp_tile"} {
        lappend tiles [list {*}[centre $inst] $inst]
    }
}
set columns {}
set tiles [lsort -integer -index 0 $tiles]
foreach {first second} $tiles {
    set pair [lsort -integer -index 1 -decreasing [list $first $second]]
    lappend columns [lmap tile $pair { lindex $tile 2 }]
}

# core chains
# The top's clk flops are shared out by place: equal shares for the tile columns from west to east, within a column
# the northern half for the upper tile and the southern half for the lower one, and within a tile's share the
# western half for the chain whose tile pins lie further west. Each chain then runs from its scan input through its
# share and ends at its tile's scan input, and the tile's scan output is the chain's port.
set flops [sorted_by $core_flops 0]
set count [llength $flops]
set column_count [llength $columns]
set chains 0
for {set column 0} {$column < $column_count} {incr column} {
    set share [lrange $flops [expr {$column * $count / $column_count}] [expr {($column + 1) * $count / $column_count - 1}]]
    set share [sorted_by $share 1]
    set half [expr {[llength $share] / 2}]
    foreach tile [lindex $columns $column] part [list [lrange $share $half end] [lrange $share 0 $half-1]] {
        set inputs {}
        foreach iterm [$tile getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                lappend inputs [list [lindex [pin_place $iterm] 0] $iterm]
            }
        }
        set inputs [lmap item [lsort -integer -index 0 $inputs] { lindex $item 1 }]
        set part [sorted_by $part 0]
        set input_count [llength $inputs]
        set part_count [llength $part]
        for {set index 0} {$index < $input_count} {incr index} {
            set tile_input [lindex $inputs $index]
            set start [$tile_input getNet]
            set port [port_behind $start]
            if {$port eq ""} {
                error "scan: [$tile getName]/[[$tile_input getMTerm] getName] is not wired to a scan input port"
            }
            set order [chain_order [lrange $part [expr {$index * $part_count / $input_count}] [expr {($index + 1) * $part_count / $input_count - 1}]] [pin_place $tile_input]]
            $tile_input disconnect
            set end [thread $start $order]
            $tile_input connect $end
            puts "scan: chain $port has [llength $order] flops, then [$tile getName]/[[$tile_input getMTerm] getName]"
            incr chains
        }
    }
}

# configuration chain
# The cfg_clk flops form the last chain, which replaces the tie that the RTL left on its scan output.
set chain $chains
set scan_in [$block findBTerm "scan_in\[$chain\]"]
set scan_out [$block findBTerm "scan_out\[$chain\]"]
if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$block findBTerm "scan_in\[[expr {$chain + 1}]\]"] ne "NULL"} {
    error "scan: the scan ports do not match $chains tile chains and one cfg_clk chain"
}
set order [chain_order $cfg_flops [pin_place $scan_out]]
set end [thread [port_inner_net $scan_in] $order]

set out_net [$scan_out getNet]
set driver {}
if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
}
if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $end
} else {
    # The port buffering ran while a tie drove this output, so the chain end gets its own port buffer here.
    set tied $out_net
    if {$out_net ne "NULL"} {
        $scan_out disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $end
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set pin [lindex [$scan_out getBPins] 0]
    $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
    $buffer setPlacementStatus PLACED
    global_connect
}
if {$tied ne "NULL"} {
    set sinks 0
    set ties {}
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks == 0 && ![llength [$tied getBTerms]]} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
    }
}
puts "scan: chain $chain has [llength $order] cfg_clk flops"
