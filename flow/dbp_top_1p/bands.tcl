# M7 covers off the tiles' spine edges
set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbp_tile"} continue
    set inst
}]
set edges {}
foreach tile $tiles {
    set box [$tile getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
}
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [list [$box xMin] [$box xMax]] in $edges} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != [llength $tiles]} {
    error "pdn: $removed M7 covers taken off, for [llength $tiles] tiles"
}

source $::env(TWO_POSITION_FLOW)/open_bands.tcl
