set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# pin faces of the buffer slices
# A slice's pins are 24 nm squares that stop 24 nm short of its own M4 supply rails. A via from M5 onto such a pin
# lands a 46 nm pad, which with the patch that brings it to minimum area reaches into that gap, and nearly every pin
# reached that way broke the spacing, end-of-line or short rules against the rails. M5 is therefore blocked over
# each slice's pin column, clock pins included, one track beyond it on every side. The router then reaches each pin
# along its own M4 track from the channel and ends the wire inside the pin. The profile store needs no such strip,
# since its own M4 obstruction covers its pins and already keeps vias off them.
set m5 [$tech findLayer M5]
set margin [ord::microns_to_dbu 0.048]
set strips 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend boxes [$iterm getBBox]
        }
    }
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
    odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1
    incr strips
}
puts "pin faces: $strips M5 strips over the buffer slices' pins"

# inner ends of the tiles' M5 pins
# The tiles' M5 pins are 84 nm long. The upper row sits so that an M6 track crosses each of them 64 nm in from the
# tile's edge, and a via from there overhangs the pin's inner end by 7 nm into the tile's obstruction. A short M6
# blockage just past each pin's inner end, inside the tile, keeps vias off that track. It leaves the track on the
# tile's edge open, and the track 40 nm in that the lower row's pins are reached from.
set m6 [$tech findLayer M6]
set gap [ord::microns_to_dbu 0.016]
set depth [ord::microns_to_dbu 0.1]
set side [ord::microns_to_dbu 0.024]
set stops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbp_tile"} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {[[$shape getTechLayer] getName] ne "M5"} continue
        set box [$iterm getBBox]
        if {[$box yMin] == [$outline yMin]} {
            set y0 [expr {[$box yMax] + $gap}]
            set y1 [expr {$y0 + $depth}]
        } elseif {[$box yMax] == [$outline yMax]} {
            set y1 [expr {[$box yMin] - $gap}]
            set y0 [expr {$y1 - $depth}]
        } else {
            continue
        }
        odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $side}] $y0 [expr {[$box xMax] + $side}] $y1
        incr stops
    }
}
puts "pin faces: $stops M6 stops past the tiles' M5 pins"

# layer adjustments
# The stock adjustment keeps a quarter of every layer back for the detailed router. The top's own cells are few and
# sparse beside the tiles, so the router needs less in reserve, while the buses along the spine need the tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
