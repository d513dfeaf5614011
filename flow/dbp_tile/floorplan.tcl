set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {[$die yMax] - [$die yMin]}]
set m6 [[[ord::get_db] getTech] findLayer M6]

# bands of M6 kept for the top
# M6_BANDS bands, evenly spaced, each taking a third of its share of the height, leave a third of the M6 tracks to
# the top's buses across the tile. Routing blockages keep the tile's signals out, and the power grid lays no M6 strap
# across them. Narrow bands keep the M5 straps that bridge them short: on the stock straps, three bands of a ninth each
# dropped 3.5% of the supply and nine of a 27th 2.0%. The bands are taken off again before the abstract is written.
set bands $::env(M6_BANDS)
for {set band 0} {$band < $bands} {incr band} {
    set centre [expr {[$die yMin] + (2 * $band + 1) * $height / (2 * $bands)}]
    set bottom [expr {$centre - $height / (6 * $bands)}]
    set top [expr {$centre + $height / (6 * $bands)}]
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
    puts [format "M6 band from %.3f to %.3f um" [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
}

# no V4 cuts at the west and east edges
# The top routes M5 along the tile's west and east edges, over the neighbour pins. A cut of the tile's own 42 nm
# inside the edge left an M5 spacing fault there that the top's router could not mend. V4 blockages along both
# edges keep the tile's cuts EDGE_CUT_KEEPOUT um inside. Like the bands, they are taken off before the abstract is
# written, which lists the real cuts near the outline.
set v4 [[[ord::get_db] getTech] findLayer V4]
set keepout [ord::microns_to_dbu $::env(EDGE_CUT_KEEPOUT)]
odb::dbObstruction_create $block $v4 [$die xMin] [$die yMin] [expr {[$die xMin] + $keepout}] [$die yMax]
odb::dbObstruction_create $block $v4 [expr {[$die xMax] - $keepout}] [$die yMin] [$die xMax] [$die yMax]

source $::env(FLOW_COMMON)/scan_swap.tcl
