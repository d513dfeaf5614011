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

# memory clock gates beside the memories, on the register tree
# Each gate is placed beside the clock pin that it drives and fed from the net that feeds the nearest leaf buffer of
# its clock, in place of a leaf buffer of its own. The memory then stands at the same depth of the tree as the
# registers around it, and the load of the gate slows no leaf that also clocks registers or other clock gates.
# The RTL's gate is the smallest ICG, which drove a memory clock pin of 25 fF at the slew limit and clocked the
# memories up to 130 ps after the registers. Each gate is therefore sized to MEMORY_CLOCK_GATE.
set gate_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
    error "cts: no cell $::env(MEMORY_CLOCK_GATE)"
}
# A net takes at most MEMORY_GATES_PER_NET gates, the nearest first. Five gates on one net slowed its driver and
# the leaf buffer beside them by 50 ps and more, and clocked the registers of that leaf up to 46 ps after the mean.
set gated_nets [dict create]
set gates_on [dict create]
dict for {gate_name entry} $::memory_clock_gates {
    lassign $entry memory_name pin clock_pin port
    set gate [$block findInst $gate_name]
    if {![$gate swapMaster $gate_master]} {
        error "cts: $gate_name can't become $::env(MEMORY_CLOCK_GATE)"
    }
    set box [[[$block findInst $memory_name] findITerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net root x y
        if {$root ne $port} continue
        if {[dict exists $gates_on [$net getName]] && [dict get $gates_on [$net getName]] >= $::env(MEMORY_GATES_PER_NET)} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $port near $memory_name/$pin"
    }
    $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth]}] $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm $clock_pin] connect $best
    dict set gated_nets [$best getName] $best
    dict incr gates_on [$best getName]
    puts [format "cts: %s/%s gated by %s from %s, %.1f um from the leaf" $memory_name $pin $gate_name [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# drivers of the nets that took gates
# A gate's clock pin loads its net like several leaf buffers, and the tree may drive that net with a small buffer
# sized for its own leaves alone. One such BUFx2 took four gates and clocked the feeder registers on its leaves
# 55 ps after the mean. A driver weaker than MEMORY_CLOCK_DRIVER becomes that cell.
set driver_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_DRIVER)]
if {$driver_master eq "NULL"} {
    error "cts: no cell $::env(MEMORY_CLOCK_DRIVER)"
}
regexp {^BUFx(\d+)} $::env(MEMORY_CLOCK_DRIVER) -> least_drive
dict for {name net} $gated_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive] && $drive < $least_drive} {
            set old [[$driver getMaster] getName]
            if {![$driver swapMaster $driver_master]} {
                error "cts: [$driver getName] can't become $::env(MEMORY_CLOCK_DRIVER)"
            }
            puts "cts: [$driver getName] on $name from $old to $::env(MEMORY_CLOCK_DRIVER)"
        }
    }
}

# tile clocks to the mean
# The tree builder balances each tile's clock pin with the insertion that the tile's view gives, yet the tiles'
# registers came out 17 to 47 ps ahead of the mean arrival at the top's registers, and the spread across the
# hierarchy ran over the top's share of 50 ps. A tile that leads the mean by more than TILE_CLOCK_LEAD gets delay
# buffers in front of its clock pin, one at a time, until it no longer does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_COMMON)/tile_insertion.tcl
set library [lsearch -inline $::env(SLOW_LIB_FILES) *dbp_tile_*.lib]
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match fake* $cell] && $cell ne "dbp_tile" && ![string match ICG* $cell]} {
        lappend registers $pin
    }
}
set spine_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set step [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbp_tile"} continue
    set tile [$inst getName]
    for {set count 0} {$count < 4} {incr count} {
        set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set pin [get_pins $tile/clk]
        set effective [expr {[get_property $pin arrival_max_rise] + [tile_insertion $library [get_property $pin slew_max_rise]]}]
        set lead [expr {$mean - $effective}]
        if {$lead <= $::env(TILE_CLOCK_LEAD)} break
        set box [[$inst findITerm clk] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$box yMin] < $spine_y ? [$box yMax] + ($count + 1) * $step : [$box yMin] - ($count + 1) * $step}]
        insert_buffer -buffer_cell $::env(TILE_CLOCK_DELAY_CELL) -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name tile_clock_delay -net_name tile_clock_delay
        estimate_parasitics -placement
        puts [format "cts: %s leads the mean by %.1f ps, delay buffer %d" $tile $lead [expr {$count + 1}]]
    }
    puts [format "cts: %s registers %.1f ps from the mean after %d delay buffers" $tile [expr {-$lead}] $count]
}

source $::env(FLOW_COMMON)/repair_timing.tcl
