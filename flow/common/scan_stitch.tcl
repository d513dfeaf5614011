set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set row_band [ord::microns_to_dbu $::env(SCAN_BAND)]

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

# flop centre
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order a strip in bands of rows, alternating direction, upwards or downwards
proc serpentine {flops band upwards} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set order [lsort -integer -index 1 $keyed]
    set order [lsort -integer -index 0 [expr {$upwards ? "-increasing" : "-decreasing"}] $order]
    lmap item $order { lindex $item 2 }
}

# scan flops from west to east, spares aside
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
set count [llength $flops]
if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
}

# one chain a slice of the tile
# Each chain takes an equal share of the flops, west to east. It runs up the west half of its slice and down the east
# half, so that both of its ends lie at the spine side, near its scan ports.
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set slice [lrange $flops $first $last]
    set middle [expr {[llength $slice] / 2}]
    set order [concat [serpentine [lrange $slice 0 $middle-1] $row_band 1] [serpentine [lrange $slice $middle end] $row_band 0]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: no ports for chain $chain"
    }

    # chain
    set net [port_inner_net $scan_in]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # chain end to the scan output, in place of the tie that the RTL left there
    set out_net [$scan_out getNet]
    set driver {}
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        # The port buffering ran while a tie drove this output, so the chain end gets its own port buffer here.
        set tied $out_net
        if {$out_net ne "NULL"} { $scan_out disconnect }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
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
            if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr sinks }
        }
        if {$sinks == 0 && ![llength [$tied getBTerms]]} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $tied
        }
    }

    puts "scan: chain $chain has [llength $order] flops"
    set first [expr {$last + 1}]
}
