set block [ord::get_db_block]

# M6 bands over the tiles
# The M6 covers that kept the top's straps off the tiles are taken off, so that the tiles' free M6 bands carry the
# top's signals again.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbp_tile"} {
        set box [$inst getBBox]
        lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $tiles} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != [llength $tiles]} {
    error "pdn: $removed M6 covers taken off, for [llength $tiles] tiles"
}

# spare cells, once the grid is finished
source $::env(FLOW_COMMON)/spare_cells.tcl
