# M7 covers over the tiles' spine edges
# An M7 strap over a spine pin leaves that pin only the M6 tracks inside the tile's edge, along which the neighbouring
# pins are reached too, and the router left two such pins' wires touching there. The generator stops straps at
# obstructions, so each tile gets an M7 cover over a band along its spine edge while the grid is built, which
# bands.tcl takes off again; the straps then stop short of the band.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set band [ord::microns_to_dbu $::env(SPINE_PIN_BAND)]
set tiles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbp_tile"} continue
    set inst
}]
set spine_middle [expr {([tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMax }]] + \
    [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMin }]]) / 2}]
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box yMin] > $spine_middle} {
        set y0 [$box yMin]
        set y1 [expr {$y0 + $band}]
    } else {
        set y1 [$box yMax]
        set y0 [expr {$y1 - $band}]
    }
    odb::dbObstruction_create $block $m7 [$box xMin] $y0 [$box xMax] $y1
}

source $::env(TWO_POSITION_FLOW)/pdn.tcl
