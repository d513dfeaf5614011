# inputs
foreach name {ABSTRACT_CORNER ABSTRACT_LIBS TOP_NETLIST TOP_SPEF ABSTRACT_SDC TILE_PIN_SLACK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {TOP_NETLIST TOP_SPEF ABSTRACT_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: no file $::env($name)"
    }
}

# the top with each tile as its timing view
# The top's netlist holds no dbp_tile module, so the tiles can only link to the Liberty view among the libraries.
unset -nocomplain ::env(SCAN_EN_FREE)
foreach library $::env(ABSTRACT_LIBS) {
    read_liberty $library
}
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes dbp_top]} {
    error "dbp_top does not link from its netlist and the Liberty views"
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "the Liberty time unit is not 1 ps, which the constraints assume"
}
set tiles [get_cells -filter "ref_name == dbp_tile" *]
if {[llength $tiles] < 2} {
    error "[llength $tiles] tile instances in the top netlist"
}
read_spef $::env(TOP_SPEF)

# parasitics of every loaded net
source [file join [file dirname [info script]] parasitic_annotation.tcl]

# constraints of the functional mode, with the propagated tree
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# slack at the tile pins
set pin_slack_file $::env(TILE_PIN_SLACK)
set pin_slack_header [list "view: liberty" "corner: $::env(ABSTRACT_CORNER)" "mode: func"]
source [file join [file dirname [info script]] tile_pin_slack.tcl]
puts "tile pin slack of [llength $tiles] tiles on their $::env(ABSTRACT_CORNER) Liberty view in $::env(TILE_PIN_SLACK)"
exit 0
