# clusters beside the top's own logic
# The regions of the floorplan hold the feeder registers, the output registers and the broadcast registers, and no
# other cell may stand in them, so each is a keep-out. The register port's core side and the flow control gather
# west and east of the broadcast region, around the profile store, and the register port's cfg_clk side at the
# south pins under the middle channel. Every memory keeps its pin channel on the west and a row's height elsewhere.
# Ten clusters of 2.0 um2 are about 2% of the placed top's own cells, half the two-position top's datapath with the
# same register port and flow control, so the feeder strips of a column share one cluster and the output column has
# one.
set die [$block getDieArea]
set regions [dict create]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        dict set regions [$region getName] $corners
        lappend spare_keepouts $corners
    }
}
foreach name {broadcast output_column} {
    if {![dict exists $regions $name]} {
        error "spares: no region $name"
    }
}
set channel $::env(MEMORY_PIN_CHANNEL)
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeregfile_128x64 fakeram7_128x64}} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
    lappend spare_keepouts [list [expr {$x0 - $channel}] [expr {$y0 - 0.27}] [expr {$x1 + 0.27}] [expr {$y1 + 0.27}]]
}

# points along a side of a box: side west or east, count points spread over its height
proc side_points {box side count} {
    lassign $box x0 y0 x1 y1
    set x [expr {$side eq "west" ? $x0 : $x1}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [list $x [expr {$y0 + ($index + 0.5) * ($y1 - $y0) / $count}]]
    }
    return $points
}

set counts [dict create port_core 2 flow 2 output 1 port_cfg 1]
set index 0
foreach point [side_points [dict get $regions broadcast] west [dict get $counts port_core]] {
    lappend spare_places [list spare_port_core$index {*}$point]
    incr index
}
set index 0
foreach point [side_points [dict get $regions broadcast] east [dict get $counts flow]] {
    lappend spare_places [list spare_flow$index {*}$point]
    incr index
}

# one cluster in each spine column, between its two feeder strips
set columns [dict create]
foreach name [dict keys $regions feeder_*] {
    lassign [dict get $regions $name] x0 y0 x1 y1
    dict lappend columns [format %.3f [expr {($x0 + $x1) / 2}]] [expr {($y0 + $y1) / 2}]
}
set index 0
foreach x [lsort -real [dict keys $columns]] {
    set heights [dict get $columns $x]
    if {[llength $heights] != 2} {
        error "spares: [llength $heights] feeder strips in the column at $x um"
    }
    lappend spare_places [list spare_feeder$index $x [expr {([lindex $heights 0] + [lindex $heights 1]) / 2}]]
    incr index
}

set index 0
foreach point [side_points [dict get $regions output_column] west [dict get $counts output]] {
    lappend spare_places [list spare_output$index {*}$point]
    incr index
}

# the register port's cfg_clk side, at the south pins
set centre [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set bottom [ord::dbu_to_microns [$core yMin]]
for {set index 0} {$index < [dict get $counts port_cfg]} {incr index} {
    lappend spare_places [list spare_port_cfg$index [expr {$centre + (2 * $index + 1 - [dict get $counts port_cfg]) * 6.0}] $bottom]
}
