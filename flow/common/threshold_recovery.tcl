# threshold recovery on the routed database
# Cells whose paths keep setup slack to spare move to the next slower threshold (SLVT to LVT, LVT to RVT), which
# draws less internal power. The flavours share a footprint and pins, so the routes stay. Cells go in batches,
# most slack first, and a batch that brings worst setup or hold slack under its margin is taken back and split.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "recovery: worst setup %.2f ps, hold %.2f ps before" $start_setup $start_hold]
set setup_floor [expr {min($setup_margin, $start_setup)}]
set hold_floor [expr {min($hold_margin, $start_hold)}]

proc slower_master {ref} {
    if {[regsub {_ASAP7_75t_SL$} $ref {_ASAP7_75t_L} name]} {
        return $name
    }
    if {[regsub {_ASAP7_75t_L$} $ref {_ASAP7_75t_R} name]} {
        return $name
    }
    return ""
}

# cells behind the enable and broadcast pins keep their threshold
# The top times these paths through the tile's view, so slack that the tile keeps on them is the top's margin as
# well, and a slower cell there shortens the top's share of the path.
set ::kept_cells {}
if {[info exists ::env(RECOVERY_KEEP_PORTS)]} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $::env(RECOVERY_KEEP_PORTS) {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [string match ICG* [$master getName]]} continue
            if {[dict exists $::kept_cells [$inst getName]]} continue
            dict set ::kept_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "recovery: [dict size $::kept_cells] cells behind $::env(RECOVERY_KEEP_PORTS) keep their threshold"
}

# the worst setup slack of the paths through a cell, or "" for a cell on no timed path
proc cell_slack {inst} {
    set slack ""
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    if {[string match SDF* [get_property $inst ref_name]]} {
        set value [get_property [get_pins [get_full_name $inst]/D] slack_max]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}

# the clock network keeps its cells, so the tree's balance stays as built
proc candidates {} {
    set found {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set ref [get_property $inst ref_name]
        if {[string match clkbuf* $name] || [string match ICG* $ref] || [slower_master $ref] eq ""} continue
        if {[dict exists $::kept_cells [[sta::sta_to_db_inst $inst] getName]]} continue
        set slack [cell_slack $inst]
        if {$slack eq "" || $slack < $::setup_floor + $::env(RECOVERY_SLACK_CUSHION)} continue
        lappend found [list $name $slack]
    }
    return [lsort -real -decreasing -index 1 $found]
}

proc swap {names} {
    set undo {}
    foreach name $names {
        set inst [get_cells $name]
        set ref [get_property $inst ref_name]
        replace_cell $inst [lindex [get_lib_cells */[slower_master $ref]] 0]
        lappend undo [list $name $ref]
    }
    return $undo
}

proc take_back {undo} {
    foreach entry $undo {
        lassign $entry name ref
        replace_cell [get_cells $name] [lindex [get_lib_cells */$ref] 0]
    }
}

# A batch holds when the worst slacks stay at their floors and every path through a moved cell keeps the setup
# margin. Without the second test, cells that had slack to spare were moved until their paths came down to the
# worst slack of the tile, which the port paths set below the margin, and those paths lost 5 ps more inside the
# tile in the block's flat timing.
proc timing_holds {names} {
    if {[sta::worst_slack -max] < $::setup_floor || [sta::worst_slack -min] < $::hold_floor} {
        return 0
    }
    foreach name $names {
        set slack [cell_slack [get_cells $name]]
        if {$slack ne "" && $slack < $::env(RECOVERY_SETUP_MARGIN)} {
            return 0
        }
    }
    return 1
}

# a batch that fails is split until single cells are left
proc try_batch {names} {
    set undo [swap $names]
    if {[timing_holds $names]} {
        return [llength $names]
    }
    take_back $undo
    if {[llength $names] == 1} {
        return 0
    }
    set half [expr {[llength $names] / 2}]
    return [expr {[try_batch [lrange $names 0 $half-1]] + [try_batch [lrange $names $half end]]}]
}

set batch $::env(RECOVERY_BATCH)
for {set pass 1} {$pass <= 2} {incr pass} {
    set names [lmap entry [candidates] { lindex $entry 0 }]
    set moved 0
    for {set first 0} {$first < [llength $names]} {incr first $batch} {
        incr moved [try_batch [lrange $names $first [expr {$first + $batch - 1}]]]
    }
    puts [format "recovery: pass %d moved %d of %d cells, worst setup %.2f ps, hold %.2f ps" \
        $pass $moved [llength $names] [sta::worst_slack -max] [sta::worst_slack -min]]
}

set counts [dict create]
foreach inst [get_cells *] {
    if {[regexp {_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> flavour]} {
        dict incr counts $flavour
    }
}
puts "recovery: cells by threshold $counts"
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_2_route.odb
