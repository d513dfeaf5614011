source $::env(FLOW_COMMON)/clock_tree.tcl

# memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own beside the tiles, clocked well before the
# registers around them. Their clock pins are taken off here and hung on the register tree once it is built
# (memory_clocks.tcl), so that they share the arrival of the feeder and input registers that they talk to.
set block [ord::get_db_block]
set ::memory_clock_roots [dict create]
foreach cell_pin $::env(MEMORY_CLOCK_PINS) {
    lassign [split $cell_pin /] cell pin
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/$pin has no clock"
        }
        set ports [$net getBTerms]
        if {[llength $ports] != 1} {
            error "cts: [$inst getName]/$pin is not clocked straight from a port"
        }
        dict set ::memory_clock_roots [$inst getName]/$pin [[lindex $ports 0] getName]
        $iterm disconnect
    }
}
puts "cts: [dict size $::memory_clock_roots] memory clock pins taken off the tree"
