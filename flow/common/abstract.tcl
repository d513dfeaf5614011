source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(VIEW)
set name $::env(DESIGN_NAME)

if {$view eq "lef"} {
    # outline, pins and obstructions
    # The M6 bands are routing blockages only for the block's own router; the top routes through them, so they are
    # taken off before the abstract is written.
    read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $::env(ABSTRACT_DIR)/$name.lef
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
