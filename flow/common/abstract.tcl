source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(VIEW)
set name $::env(DESIGN_NAME)

if {$view eq "lef"} {
    # outline, pins and obstructions
    # The M6 bands and the V4 strips at the edges are routing blockages only for the block's own router; the top
    # routes through them, so they are taken off before the abstract is written.
    read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 V4}} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $::env(ABSTRACT_DIR)/$name.lef

    # V4 cuts beside the outline
    # The abstract shows metal alone. The top's router dropped V4 cuts onto edge pins within 33 nm of the block's
    # own cuts below them, a spacing fault that it could not see. Every V4 cut of a signal net within half a micron
    # of the outline joins the abstract's obstructions.
    set tech [[ord::get_db] getTech]
    set outline [$block getDieArea]
    set reach [ord::microns_to_dbu 0.5]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set file [open $::env(RESULTS_DIR)/$::env(STAGE).def]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} {
        error "abstract: no NETS section in $::env(STAGE).def"
    }
    set cuts {}
    array set via_cuts {}
    foreach line [split [string range $text $start $end] \n] {
        if {![regexp {(?:ROUTED|NEW)\s+\S+\s+(.*\))\s*([A-Za-z_]\S*)\s*$} $line -> points via]} continue
        if {![info exists via_cuts($via)]} {
            set master [$block findVia $via]
            if {$master eq "NULL"} {
                set master [$tech findVia $via]
            }
            if {$master eq "NULL"} {
                error "abstract: unknown via $via"
            }
            set via_cuts($via) [lmap box [$master getBoxes] {
                if {[[$box getTechLayer] getName] ne "V4"} continue
                list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
        }
        if {![llength $via_cuts($via)]} continue
        set x ""
        set y ""
        foreach {point next_x next_y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $points] {
            if {$next_x ne "*"} { set x $next_x }
            if {$next_y ne "*"} { set y $next_y }
        }
        if {$x - [$outline xMin] > $reach && [$outline xMax] - $x > $reach &&
            $y - [$outline yMin] > $reach && [$outline yMax] - $y > $reach} continue
        foreach box $via_cuts($via) {
            lassign $box x0 y0 x1 y1
            lappend cuts [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {($x + $x0) / $dbu}] \
                [expr {($y + $y0) / $dbu}] [expr {($x + $x1) / $dbu}] [expr {($y + $y1) / $dbu}]]
        }
    }
    set file [open $::env(ABSTRACT_DIR)/$name.lef]
    set lef [read $file]
    close $file
    set tail "  END\nEND $name\n"
    set at [string last $tail $lef]
    if {$at < 0} {
        error "abstract: no obstruction section in $name.lef"
    }
    set cuts [lsort -unique $cuts]
    set lef "[string range $lef 0 [expr {$at - 1}]]    LAYER V4 ;\n[join $cuts \n]\n[string range $lef $at end]"
    set file [open $::env(ABSTRACT_DIR)/$name.lef w]
    puts -nonewline $file $lef
    close $file
    puts "abstract: [llength $cuts] V4 cuts within 0.5 um of the outline"
} else {
    # timing view of one corner, in a session of its own
    # With several corners loaded, every view took the slow corner's clock to output. The constraints leave out the
    # driving cell, which the model would else count into every arc.
    set libraries [string toupper $view]_LIB_FILES
    if {![info exists ::env($libraries)]} {
        error "abstract: no $libraries for the $view view"
    }
    set ::env(CORNERS) $view
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_DIR)/$name.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $view -library_name ${name}_$view $::env(ABSTRACT_DIR)/${name}_$view.lib
}
