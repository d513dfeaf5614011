set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# instances of a master, by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# the tiles that a memory feeds, found forward through the feeder registers
proc tiles_fed_by {memory} {
    set nets {}
    foreach iterm [$memory getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen [dict create]
    set tiles {}
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "dbp_tile"} {
                    lappend tiles $inst
                    continue
                }
                if {[[$inst getMaster] isBlock] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    lsort -unique $tiles
}

# tiles by their index
set tiles [dict create]
foreach inst [instances_of dbp_tile] {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "tile [$inst getName] has no index"
    }
    dict set tiles $index $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    error "expected tiles 0 to 7, found [dict keys $tiles]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# rows and columns
# Column c holds tile c of the upper row, placed R0, and tile 7-c of the lower row, mirrored about x, so that both
# face the spine with their south edge.
set lower_y $::env(SOUTH_MARGIN)
set upper_y [expr {$lower_y + $tile_height + $::env(SPINE_HEIGHT)}]
set columns [dict create]
dict for {index tile} $tiles {
    set column [expr {$index < 4 ? $index : 7 - $index}]
    dict set columns $tile $column
    set x [expr {$::env(SIDE_MARGIN) + $column * ($tile_width + $::env(CHANNEL_WIDTH))}]
    if {$index < 4} {
        place_macro -macro_name [$tile getName] -location [list $x $upper_y] -orientation R0
    } else {
        place_macro -macro_name [$tile getName] -location [list $x $lower_y] -orientation MX
    }
}

# spine
set spine_bottom [ord::dbu_to_microns [[[dict get $tiles 7] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[dict get $tiles 0] getBBox] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "spine from %.3f to %.3f um" $spine_bottom $spine_top]

# buffer slices
# A slice holds the samples of both tiles of its column, so it stands in that column, centred under the tiles. Its
# pins are all on the west edge, so it keeps a pin channel on that side for wires and hold buffers. The upper tile's
# samples are the lower half-word, whose read pins lie at the slice's south end, so the slice is mirrored about x
# (SLICE_ORIENTATION) and they leave it next to the upper tile's feeder strip.
set pin_channel $::env(MEMORY_PIN_CHANNEL)
set slices [dict create]
foreach memory [instances_of fakeregfile_128x64] {
    set fed [tiles_fed_by $memory]
    set fed_columns [lsort -unique [lmap tile $fed { dict get $columns $tile }]]
    if {[llength $fed] != 2 || [llength $fed_columns] != 1} {
        error "[$memory getName] feeds [llength $fed] tiles in columns {$fed_columns}, not the two tiles of one column"
    }
    set column [lindex $fed_columns 0]
    if {[dict exists $slices $column]} {
        error "[$memory getName] and [[dict get $slices $column] getName] both feed column $column"
    }
    dict set slices $column $memory
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3}} {
    error "expected a buffer slice for each of the four columns, found [dict size $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set slice_y [expr {$spine_middle - $slice_height / 2}]
dict for {column memory} $slices {
    set left [expr {[ord::dbu_to_microns [[[dict get $tiles $column] getBBox] xMin]] + ($tile_width - $pin_channel - $slice_width) / 2}]
    place_macro -macro_name [$memory getName] -location [list [expr {$left + $pin_channel}] $slice_y] \
        -orientation $::env(SLICE_ORIENTATION)
}

# profile store
# The two halves of the store word sit side by side at the spine centre, under the middle channel, with the same pin
# channels as the slices. profile_q, en_q and the register port gather around them by their connections.
set store [instances_of fakeram7_128x64]
if {[llength $store] != 2} {
    error "expected two profile store macros, found [llength $store]"
}
set store_master [[lindex $store 0] getMaster]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]
set store_left [expr {$die_width / 2 - ($pin_channel + $store_width)}]
set store_y [expr {$spine_middle - $store_height / 2}]
foreach memory $store {
    place_macro -macro_name [$memory getName] -location [list [expr {$store_left + $pin_channel}] $store_y] -orientation R0
    set store_left [expr {$store_left + $pin_channel + $store_width}]
}

# neighbours in the spine keep their pin channels clear
set channel_dbu [ord::microns_to_dbu $pin_channel]
set spine_macros [lsort -integer -index 0 [lmap memory [concat [dict values $slices] $store] {
    list [[$memory getBBox] xMin] [[$memory getBBox] xMax] $memory
}]]
foreach west [lrange $spine_macros 0 end-1] east [lrange $spine_macros 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    if {$gap < $channel_dbu} {
        error [format "%s stands %.3f um east of %s, inside its pin channel" [[lindex $east 2] getName] \
            [ord::dbu_to_microns $gap] [[lindex $west 2] getName]]
    }
}

# report
foreach inst [concat [dict values $tiles] [dict values $slices] $store] {
    set box [$inst getBBox]
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# rows
# The channels between tiles carry only the neighbour links and the strip north of the upper row nothing, so their
# rows are taken out, with their taps, and no cell can be placed there.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set halo $::env(MACRO_ROWS_HALO_Y)
set keep_out {}
foreach row {{0 1 2 3} {7 6 5 4}} {
    foreach west [lrange $row 0 2] east [lrange $row 1 3] {
        set west_box [[dict get $tiles $west] getBBox]
        set east_box [[dict get $tiles $east] getBBox]
        lappend keep_out [list [ord::dbu_to_microns [$west_box xMax]] [expr {[ord::dbu_to_microns [$west_box yMin]] - $halo}] \
            [ord::dbu_to_microns [$east_box xMin]] [expr {[ord::dbu_to_microns [$west_box yMax]] + $halo}]]
    }
}
set die_height [ord::dbu_to_microns [$die yMax]]
lappend keep_out [list 0 [expr {$spine_top + $tile_height - $halo}] $die_width $die_height]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    foreach area $keep_out {
        lassign $area left bottom right top
        if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "rows: $removed taken out of the channels and the north strip"
