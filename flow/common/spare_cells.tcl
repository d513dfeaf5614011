# spare cell clusters
# Runs after the power grid, before any placement. The level's SPARE_PLACES_TCL gives the clusters as
# {name x y} in microns and may add keep-out boxes. Each cluster goes to the free stretch of two neighbouring rows
# nearest its point, and stays there: the cells are FIRM, so that no placer or repair moves them. The combinational
# spares, the ties and their nets are dont_touch. The spare flops are not, since the tree builder stops at a
# dont_touch flop; their clock, scan enable, D and scan input hang on the cluster's TIELO, so they never clock, and
# the stitchers pass them by.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

set spare_places {}
set spare_keepouts {}
source $::env(SPARE_PLACES_TCL)

# cells of a cluster, in two rows, with the TIELO at the east end of the lower row and the TIEHI at that of the upper
set row_cells [list [concat $::env(SPARE_LOWER_ROW) $::env(SPARE_TIELO)] [concat $::env(SPARE_UPPER_ROW) $::env(SPARE_TIEHI)]]
set gap [expr {$::env(SPARE_GAP_SITES)}]

# free stretches of each row height, in database units
# A row height maps to the stretches of its rows, less every placed instance, the keep-outs and the core edge.
set ::spare_site_width 0
set ::spare_row_height 0
array set ::spare_free {}
array set ::spare_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend ::spare_free($y) [list [$box xMin] [$box xMax]]
    set ::spare_orient($y) [$row getOrient]
    set ::spare_site_width [[$row getSite] getWidth]
    set ::spare_row_height [[$row getSite] getHeight]
    set ::spare_origin($y) [lindex [$row getOrigin] 0]
}

proc take {y x0 x1} {
    if {![info exists ::spare_free($y)]} return
    set kept {}
    foreach stretch $::spare_free($y) {
        lassign $stretch a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $stretch
            continue
        }
        if {$a < $x0} { lappend kept [list $a $x0] }
        if {$x1 < $b} { lappend kept [list $x1 $b] }
    }
    set ::spare_free($y) $kept
}

proc take_box {x0 y0 x1 y1} {
    foreach y [array names ::spare_free] {
        if {$y + $::spare_row_height <= $y0 || $y >= $y1} continue
        take $y $x0 $x1
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach keepout $spare_keepouts {
    lassign [lmap value $keepout { ord::microns_to_dbu $value }] x0 y0 x1 y1
    take_box $x0 $y0 $x1 $y1
}

# masters and the width of each row of a cluster
set masters {}
set ::spare_widths {}
foreach cells $row_cells {
    set width 0
    foreach cell $cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        dict set masters $cell $master
        incr width [expr {[$master getWidth] + $gap * $::spare_site_width}]
    }
    lappend ::spare_widths [expr {$width + $gap * $::spare_site_width}]
}
set tielo [dict get $masters $::env(SPARE_TIELO)]
set tiehi [dict get $masters $::env(SPARE_TIEHI)]

# the free start nearest x in a row height, for a width; returns {distance start} or {}
proc nearest_start {y x width} {
    set best {}
    if {![info exists ::spare_free($y)]} { return $best }
    foreach stretch $::spare_free($y) {
        lassign $stretch a b
        set first [expr {$::spare_origin($y) + (($a - $::spare_origin($y) + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
        set last [expr {$::spare_origin($y) + (($b - $width - $::spare_origin($y)) / $::spare_site_width) * $::spare_site_width}]
        if {$last < $first} continue
        set start [expr {$x - $width / 2}]
        set start [expr {$::spare_origin($y) + (($start - $::spare_origin($y)) / $::spare_site_width) * $::spare_site_width}]
        set start [expr {min(max($start, $first), $last)}]
        set distance [expr {abs($start + $width / 2 - $x)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $start]
        }
    }
    return $best
}

# the lower row and start of the free spot nearest a point
proc nearest_spot {x y} {
    set best {}
    foreach lower [lsort -integer [array names ::spare_free]] {
        set upper [expr {$lower + $::spare_row_height}]
        if {![info exists ::spare_free($upper)]} continue
        set dy [expr {abs($lower + $::spare_row_height - $y)}]
        if {[llength $best] && $dy > [lindex $best 0]} continue
        set width [tcl::mathfunc::max {*}$::spare_widths]
        set low [nearest_start $lower $x $width]
        if {![llength $low]} continue
        set start [lindex $low 1]
        set high [nearest_start $upper [expr {$start + $width / 2}] $width]
        if {![llength $high] || [lindex $high 1] != $start} continue
        set distance [expr {$dy + [lindex $low 0]}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $lower $start]
        }
    }
    return $best
}

# placement record for the check after routing
set record [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $record "# instance master x_um y_um orientation, written by the spare insertion"

set count 0
foreach place $spare_places {
    lassign $place name x y
    set spot [nearest_spot [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    if {![llength $spot]} {
        error "spares: no free spot for cluster $name near $x $y"
    }
    lassign $spot distance lower start
    set width [tcl::mathfunc::max {*}$::spare_widths]

    # ties
    set low_net [odb::dbNet_create $block ${name}_low]
    set high_net [odb::dbNet_create $block ${name}_high]
    set ties [list [odb::dbInst_create $block $tielo ${name}_tielo] $low_net [odb::dbInst_create $block $tiehi ${name}_tiehi] $high_net]
    foreach {tie net} $ties {
        foreach mterm [[$tie getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                [$tie findITerm [$mterm getName]] connect $net
            }
        }
        $tie setDoNotTouch 1
    }

    # cells, west to east in each row
    set numbers {}
    foreach y [list $lower [expr {$lower + $::spare_row_height}]] cells $row_cells {
        set x [expr {$start + $gap * $::spare_site_width}]
        foreach cell $cells {
            if {$cell eq $::env(SPARE_TIELO)} {
                set inst [lindex $ties 0]
            } elseif {$cell eq $::env(SPARE_TIEHI)} {
                set inst [lindex $ties 2]
            } else {
                set master [dict get $masters $cell]
                regexp {^([A-Z]+[0-9]*)} $cell -> kind
                set kind [string tolower $kind]
                set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
                dict set numbers $kind [expr {$number + 1}]
                set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
                set sequential [$master isSequential]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    [$inst findITerm [$mterm getName]] connect [expr {$sequential ? $low_net : $high_net}]
                }
                if {!$sequential} {
                    $inst setDoNotTouch 1
                }
            }
            $inst setOrient $::spare_orient($y)
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            puts $record [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $::spare_orient($y)]
            incr count
            set x [expr {$x + [[$inst getMaster] getWidth] + $gap * $::spare_site_width}]
        }
        take $y $start [expr {$start + $width}]
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    puts [format "spares: %-16s at %.2f %.2f, %.2f um from its point" $name [ord::dbu_to_microns $start] \
        [ord::dbu_to_microns $lower] [ord::dbu_to_microns $distance]]
}
close $record
global_connect
puts "spares: [llength $spare_places] clusters, $count cells"
