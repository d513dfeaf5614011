set block [ord::get_db_block]

# the clock port at the root of a net, back through the tree's buffers and inverters
proc root_port {net} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# leaf buffers of the register tree, by place
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    lappend leaves [list $input [root_port $input] $x $y]
}

# a buffer of its own for each memory, beside the leaves
# Each memory gets a buffer of its own at its clock pins, fed from the net that feeds the nearest leaf buffer of
# its clock. It then stands at the same depth of the tree as the registers around it, and the load of its clock
# pins slows no leaf that also clocks registers or clock gates.
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "cts: no cell $::env(MEMORY_CLOCK_BUFFER)"
}
set memories [dict create]
dict for {name port} $::memory_clock_roots {
    lassign [split $name /] inst_name pin
    dict lappend memories $inst_name [list $pin $port]
}
dict for {inst_name pins} $memories {
    set memory [$block findInst $inst_name]
    set iterms [lmap entry $pins { $memory findITerm [lindex $entry 0] }]
    set port [lindex $pins 0 1]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net root x y
        if {$root ne $port} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $port near $inst_name"
    }
    set buffer_name "clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "${buffer_name}_clk"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    puts [format "cts: %s clocked by %s from %s, %.1f um from the leaf" $inst_name $buffer_name [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

source $::env(FLOW_COMMON)/repair_timing.tcl
