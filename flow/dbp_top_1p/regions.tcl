source $::env(TWO_POSITION_FLOW)/guides.tcl

# port buffers beside their pins
# The regions of the port register columns reach the die edge, and the placer keeps every other cell out of a
# region, so the buffers that the flow puts on the sample and result ports stood above and below the columns, a
# median 20 um from their pins. Each column is made again a strip narrower on the die edge's side.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip [ord::microns_to_dbu $::env(PORT_BUFFER_STRIP)]
foreach name {input_column output_column} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "regions: no region $name"
    }
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set registers {}
    foreach group [$region getGroups] {
        lappend registers {*}[$group getInsts]
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 == [$die xMin]} {
            set x0 [expr {$x0 + $strip}]
        }
        if {$x1 == [$die xMax]} {
            set x1 [expr {$x1 - $strip}]
        }
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        puts [format "regions: %-16s %4d registers in %.3f %.3f %.3f %.3f" $name [llength $registers] \
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
    set group [odb::dbGroup_create $region $name]
    foreach register $registers {
        $group addInst $register
    }
}
