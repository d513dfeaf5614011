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

# holes beside the tiles' M5 pins
# The tile's abstract merges its M5 wiring into obstructions microns wide, and the router keeps the 72 nm of wide
# metal from them. Where a hole in them ends closer than that beside a pin on the tile's edge, with the obstruction
# unbroken down to the pin's row, any wire into the pin is a marker, though the tile's own metal there is one 24 nm
# wire. Such a hole is closed in the top's copy of the tile view, from its edge to 72 nm past the pin, if it begins
# within 2 um of the edge; the router's check looks about 1.3 um in.
set master [[ord::get_db] findMaster dbp_tile]
set height [$master getHeight]
set reach [ord::microns_to_dbu 0.072]
set inside [ord::microns_to_dbu 2.0]
set covers [lmap box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M5"} continue
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set fills {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M5"} continue
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] px0 py0 px1 py1
            if {$py0 != 0 && $py1 != $height} continue
            foreach cover $covers {
                lassign $cover x0 y0 x1 y1
                if {$x1 < $px0 && $px0 - $x1 < $reach} {
                    set column [expr {$x1 - 1}]
                    set fill [list $x1 $y0 [expr {$px1 + $reach}] $y1]
                } elseif {$x0 > $px1 && $x0 - $px1 < $reach} {
                    set column $x0
                    set fill [list [expr {$px0 - $reach}] $y0 $x0 $y1]
                } else {
                    continue
                }

                # obstruction along the hole's edge from the pin's row
                if {$py0 == 0} {
                    set from 0
                    set to $y0
                } else {
                    set from $y1
                    set to $height
                }
                if {$to - $from > $inside} continue
                set spans [lmap other $covers {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$ox0 > $column || $ox1 < $column + 1} continue
                    list $oy0 $oy1
                }]
                set reached $from
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span low high
                    if {$low > $reached} break
                    set reached [expr {max($reached, $high)}]
                }
                if {$reached >= $to} {
                    lappend fills $fill
                }
            }
        }
    }
}
set fills [lsort -unique $fills]
foreach fill $fills {
    odb::dbBox_create $master $m5 {*}$fill
}
puts "pin faces: [llength $fills] holes closed beside the tiles' M5 pins"

# layer adjustments
# The stock adjustment keeps a quarter of every layer back for the detailed router. The top's own cells are few and
# sparse beside the tiles, so the router needs less in reserve, while the buses along the spine need the tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
