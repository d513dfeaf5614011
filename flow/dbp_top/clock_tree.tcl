source $::env(FLOW_COMMON)/clock_tree.tcl

# memory clock gates off the tree
# Each memory clock pin is driven by a clock gate of its own. Left on the clock net, a gate would be a sink of the
# tree like a register, and its memory would be clocked one gate delay after the registers around it. The gates'
# clock inputs are taken off here and joined to the register tree once it is built (memory_clocks.tcl), each where
# a leaf buffer of its own would stand, so that the memories share the arrival of the feeder and input registers
# that they talk to.
set block [ord::get_db_block]
set ::memory_clock_gates [dict create]
foreach cell_pin $::env(MEMORY_CLOCK_PINS) {
    lassign [split $cell_pin /] cell pin
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/$pin has no clock"
        }
        set gate "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        set clock_input "NULL"
        if {$gate ne "NULL"} {
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set clock_input $iterm
                }
            }
        }
        if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        set ports [[$clock_input getNet] getBTerms]
        if {[llength $ports] != 1} {
            error "cts: clock gate [$gate getName] of [$inst getName]/$pin is not clocked straight from a port"
        }
        $net setSigType CLOCK
        dict set ::memory_clock_gates [$gate getName] \
            [list [$inst getName] $pin [[$clock_input getMTerm] getName] [[lindex $ports 0] getName]]
        $clock_input disconnect
    }
}
puts "cts: [dict size $::memory_clock_gates] memory clock gates taken off the tree"
