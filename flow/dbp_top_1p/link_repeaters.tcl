set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(LINK_REPEATER)]
if {$master eq "NULL"} {
    error "links: no cell $::env(LINK_REPEATER)"
}

# tiles and the spine between their rows
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbp_tile"} {
        lappend tiles $inst
    }
}
set spine_middle [expr {([tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMax }]] + \
    [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMin }]]) / 2}]

# link inputs across the spine
# A tile input driven by a tile of the other row takes a link that crosses the spine, 3E to 4E or 7W to 0W.
set links {}
foreach tile $tiles {
    set upper [expr {[[$tile getBBox] yMin] > $spine_middle}]
    foreach iterm [$tile getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[$source getMaster] eq [$tile getMaster] && ([[$source getBBox] yMin] > $spine_middle) != $upper} {
                lappend links [list $iterm $tile]
            }
        }
    }
}
if {![llength $links]} {
    error "links: no tile input is driven from across the spine"
}

# rows and the cells already placed near the tiles' link edges
set reach [ord::microns_to_dbu 6.0]
set width [$master getWidth]
set blockers {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# whether a box overlaps none of the blockers
proc free_at {blockers x0 y0 x1 y1} {
    foreach blocker $blockers {
        lassign $blocker bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# a repeater beside each receiving pin
# Each repeater goes to the free site nearest its pin, on the rows just outside the tile's edge, and stays there:
# it is fixed, and it and the short net to the pin are kept from repair, so that the tile's pin sees the slew of a
# nearby buffer that its timing view was made with.
set count 0
set farthest 0
set per_tile [dict create]
foreach link [lsort -integer -index 0 [lmap link $links {
    lassign $link iterm tile
    list [lindex [$iterm getAvgXY] 2] $iterm $tile
}]] {
    lassign $link - iterm tile
    set tile_box [$tile getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set west [expr {$pin_x - [$tile_box xMin] < [$tile_box xMax] - $pin_x}]
    set edge [expr {$west ? [$tile_box xMin] : [$tile_box xMax]}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set height [$box dy]
        if {abs([$box yMin] + $height / 2 - $pin_y) > 10 * $height} continue
        if {$west ? [$box xMax] > $edge : [$box xMin] < $edge} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        if {$west} {
            set x [expr {$origin + (([$box xMax] - $width - $origin) / $site) * $site}]
            set step [expr {-$site}]
        } else {
            set x [expr {$origin + (([$box xMin] - $origin + $site - 1) / $site) * $site}]
            set step $site
        }
        while {$x >= [$box xMin] && $x + $width <= [$box xMax] && abs($x + $width / 2 - $edge) <= $reach} {
            if {[free_at $blockers $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
                set distance [expr {abs([$box yMin] + $height / 2 - $pin_y) + abs($x + $width / 2 - $pin_x)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $x [$box yMin] [$row getOrient]]
                }
                break
            }
            incr x $step
        }
    }
    if {![llength $best]} {
        error "links: no free site beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best distance x y orient

    set name "link_repeater_$count"
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "link_repeater_output_$count"]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    $repeater setDoNotTouch 1
    $output setDoNotTouch 1
    lappend blockers [list $x $y [expr {$x + $width}] [expr {$y + [[$repeater getBBox] dy]}]]

    incr count
    set farthest [expr {max($farthest, $distance)}]
    dict incr per_tile [$tile getName]
}
dict for {tile repeaters} $per_tile {
    puts "links: $repeaters repeaters beside the link inputs of $tile"
}
puts [format "links: %d repeaters of %s, at most %.2f um from their pins" $count $::env(LINK_REPEATER) \
    [ord::dbu_to_microns $farthest]]
