# spare cell clusters
source $::env(FLOW_COMMON)/spare_cells.tcl

# port buffers of the neighbour link inputs
# Every bit of a link input gets a buffer of fixed size on the free sites nearest its pin, FIRM and dont_touch, so
# that no repair swaps it for a delay cell, resizes it or takes it out, and the slew that the top brings to the pin
# moves the first stage little. The hold delay of the receive registers goes in behind it. The wire from the pin is
# dont_touch as well, so that the port buffering of placement puts no second buffer in front.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(LINK_BUFFER_CELL)]
if {$master eq "NULL"} {
    error "link buffers: no cell $::env(LINK_BUFFER_CELL)"
}
set width [$master getWidth]
set core [$block getCoreArea]
set die [$block getDieArea]

# free sites of each row, less every placed instance
set placed {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set cell [$inst getBBox]
    lappend placed [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach cell $placed {
        lassign $cell x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
        set kept {}
        foreach stretch $free {
            lassign $stretch a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend kept $stretch
                continue
            }
            if {$a < $x0} { lappend kept [list $a $x0] }
            if {$x1 < $b} { lappend kept [list $x1 $b] }
        }
        set free $kept
    }
    dict set rows [$box yMin] [dict create origin [$box xMin] site [[$row getSite] getWidth] \
        height [[$row getSite] getHeight] orient [$row getOrient] free $free]
}

# the start nearest the edge of a free stretch of the row, or {}
proc edge_start {row side width} {
    set origin [dict get $row origin]
    set site [dict get $row site]
    set best {}
    foreach stretch [dict get $row free] {
        lassign $stretch a b
        set first [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
        set last [expr {$origin + (($b - $width - $origin) / $site) * $site}]
        if {$last < $first} continue
        set start [expr {$side eq "west" ? $first : $last}]
        if {$best eq "" || ($side eq "west" ? $start < $best : $start > $best)} {
            set best $start
        }
    }
    return $best
}

set count 0
set open {}
foreach bus $::env(LINK_BUFFER_PORTS) {
    foreach port [get_ports $bus*] {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            lappend open $name
            continue
        }
        set pin [$bterm getBBox]
        set side [expr {[$pin xMin] == [$die xMin] ? "west" : "east"}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # the row nearest the pin, and in it the site nearest the edge
        set best {}
        dict for {y row} $rows {
            set start [edge_start $row $side $width]
            if {$start eq ""} continue
            set edge [expr {$side eq "west" ? [$core xMin] : [$core xMax] - $width}]
            set distance [expr {abs($y + [dict get $row height] / 2 - $pin_y) + abs($start - $edge)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $y $start]
            }
        }
        if {$best eq ""} {
            error "link buffers: no free site for $name"
        }
        lassign $best distance y start

        # insert_buffer gets both names, since it crashed without them
        set location [list [ord::dbu_to_microns $start] [ord::dbu_to_microns $y]]
        set buffer [insert_buffer -buffer_cell $::env(LINK_BUFFER_CELL) -net [get_nets -of_objects $port] \
            -location $location -buffer_name link_buffer -net_name link_input]
        set inst [sta::sta_to_db_inst $buffer]
        $inst setOrient [dict get $rows $y orient]
        $inst setLocation $start $y
        $inst setPlacementStatus FIRM
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects $port]
        if {![$inst isDoNotTouch] || ![$net isDoNotTouch]} {
            error "link buffers: [$inst getName] or its input net is not dont_touch"
        }

        set row [dict get $rows $y]
        set kept {}
        foreach stretch [dict get $row free] {
            lassign $stretch a b
            if {$start + $width <= $a || $start >= $b} {
                lappend kept $stretch
                continue
            }
            if {$a < $start} { lappend kept [list $a $start] }
            if {$start + $width < $b} { lappend kept [list [expr {$start + $width}] $b] }
        }
        dict set rows $y free $kept
        incr count
    }
}
global_connect
if {[llength $open]} {
    puts "link buffers: [llength $open] link inputs drive nothing, the first [lindex $open 0]"
}
puts "link buffers: $count of $::env(LINK_BUFFER_CELL) beside the pins of $::env(LINK_BUFFER_PORTS)"
