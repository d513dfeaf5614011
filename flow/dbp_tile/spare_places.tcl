# a grid of about SPARE_GRID um over the core, a cluster at the centre of each field
set grid $::env(SPARE_GRID)
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set columns [expr {max(1, round($width / $grid))}]
set rows [expr {max(1, round($height / $grid))}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
        set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
        lappend spare_places [list spare_x${column}y$row $x $y]
    }
}
puts "spares: $columns by $rows fields of [format %.1f [expr {$width / $columns}]] by [format %.1f [expr {$height / $rows}]] um"

# keep-outs beside the neighbour pins
# The send and receive registers of the neighbour links and their port buffers stand near the west and east pins,
# and their port paths have the least slack in the tile, so clusters keep SPARE_PORT_REACH um away from those edges
# up to that distance above the highest neighbour pin.
set reach $::env(SPARE_PORT_REACH)
set pin_top ""
foreach bterm [$block getBTerms] {
    if {![regexp {^(west|east)_} [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        set y [ord::dbu_to_microns [[$pin getBBox] yMax]]
        if {$pin_top eq "" || $y > $pin_top} { set pin_top $y }
    }
}
if {$pin_top eq ""} {
    error "spares: no neighbour pins on the west and east edges"
}
set top [expr {$pin_top + $reach}]
lappend spare_keepouts [list $x0 $y0 [expr {$x0 + $reach}] $top]
lappend spare_keepouts [list [expr {$x0 + $width - $reach}] $y0 [expr {$x0 + $width}] $top]
