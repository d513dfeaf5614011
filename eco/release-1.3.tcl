# release 1.3, metal-only change on the routed top of release 1.2
# The register port's core side gains the sticky STATUS.level_high flag and ID revision 2, built from spare cells of
# the clusters spare_port_core0, spare_port_core1 and spare_port_cfg0. The mapping below is the whole change. Nets named here are
# those of release 1.2's routed netlist, which make rebuilds from the frozen sources and checks against its digest
# before this stage runs. The equivalence check against the patched RTL proves the mapping.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# new nets
set new_nets {
    eco_level_high_n    "flag register output, inverted"
    eco_level_high_next "flag register input"
    eco_data2_decode_n  "not (address bits 7 to 4 clear and held_data[2])"
    eco_data2_decode    "address bits 7 to 4 clear and held_data[2], to the core side"
    eco_clear_term_a    "not (STATUS_CLEAR decode and held_data[2])"
    eco_clear_term_b    "not (served and a write)"
    eco_clear           "write of 1 to STATUS_CLEAR[2], served"
    eco_keep            "flag and not clear"
    eco_level_5         "level[5]"
    eco_level_7         "level[7]"
    eco_set_or_keep     "level[6] and level[5], or flag kept"
    eco_status_flag     "STATUS address decode and flag"
    eco_read_bit2       "read data bit 2 with the flag"
    eco_id_read         "read of ID, served"
    eco_read_bit1       "read data bit 1 with ID revision 2"
}

# existing nets used, by function
# Equal nets of release 1.2 were matched by simulation. Of each set, the net taken is one whose wires stay on M2 to
# M4, so that routing it again changes no mask above M4, and the nearest of those.
array set net_of {
    served              _07289_
    held_write          _07285_
    clear_decode_a      _07131_
    address_high_clear  net6066
    held_data_2         _07297_
    level_5_n           _01386_
    level_6             _07307_
    level_7_n           _01388_
    reset_n             net10519
    status_decode_n     _07123_
    id_decode_n         _07125_
    read_enable         net6844
    read_enable_n       net14405
    read_bit1_old       net19228
    read_bit2_old       net18670
    read_term_a         _07556_
    clock_leaf          clknet_leaf_72_clk
    scan_enable         net7045
    scan_from           _01237_
}

# spare pins: instance, pin, net (a name of net_of or a new net)
# The STATUS_CLEAR decode has its upper address bits only beside the register port's cfg_clk side, so its first
# gates are in the cluster there.
set wiring {
    spare_port_cfg0_nand2_0  A   address_high_clear
    spare_port_cfg0_nand2_0  B   held_data_2
    spare_port_cfg0_nand2_0  Y   eco_data2_decode_n
    spare_port_cfg0_inv_0    A   eco_data2_decode_n
    spare_port_cfg0_inv_0    Y   eco_data2_decode
    spare_port_core0_nand2_0 A   clear_decode_a
    spare_port_core0_nand2_0 B   eco_data2_decode
    spare_port_core0_nand2_0 Y   eco_clear_term_a
    spare_port_core0_nand2_1 A   served
    spare_port_core0_nand2_1 B   held_write
    spare_port_core0_nand2_1 Y   eco_clear_term_b
    spare_port_core0_nor2_0  A   eco_clear_term_a
    spare_port_core0_nor2_0  B   eco_clear_term_b
    spare_port_core0_nor2_0  Y   eco_clear
    spare_port_core1_nor2_0  A   eco_level_high_n
    spare_port_core1_nor2_0  B   eco_clear
    spare_port_core1_nor2_0  Y   eco_keep
    spare_port_core1_inv_0   A   level_5_n
    spare_port_core1_inv_0   Y   eco_level_5
    spare_port_core1_inv_1   A   level_7_n
    spare_port_core1_inv_1   Y   eco_level_7
    spare_port_core1_ao22_0  A1  level_6
    spare_port_core1_ao22_0  A2  eco_level_5
    spare_port_core1_ao22_0  B1  eco_keep
    spare_port_core1_ao22_0  B2  eco_keep
    spare_port_core1_ao22_0  Y   eco_set_or_keep
    spare_port_core1_ao22_1  A1  reset_n
    spare_port_core1_ao22_1  A2  eco_set_or_keep
    spare_port_core1_ao22_1  B1  reset_n
    spare_port_core1_ao22_1  B2  eco_level_7
    spare_port_core1_ao22_1  Y   eco_level_high_next
    spare_port_core1_sdfh_0  D   eco_level_high_next
    spare_port_core1_sdfh_0  CLK clock_leaf
    spare_port_core1_sdfh_0  SE  scan_enable
    spare_port_core1_sdfh_0  SI  scan_from
    spare_port_core1_sdfh_0  QN  eco_level_high_n
    spare_port_core0_nor2_1  A   status_decode_n
    spare_port_core0_nor2_1  B   eco_level_high_n
    spare_port_core0_nor2_1  Y   eco_status_flag
    spare_port_core0_ao22_0  A1  read_enable
    spare_port_core0_ao22_0  A2  eco_status_flag
    spare_port_core0_ao22_0  B1  read_bit2_old
    spare_port_core0_ao22_0  B2  read_bit2_old
    spare_port_core0_ao22_0  Y   eco_read_bit2
    spare_port_core0_nor2_2  A   read_enable_n
    spare_port_core0_nor2_2  B   id_decode_n
    spare_port_core0_nor2_2  Y   eco_id_read
    spare_port_core0_ao22_1  A1  eco_id_read
    spare_port_core0_ao22_1  A2  eco_id_read
    spare_port_core0_ao22_1  B1  read_bit1_old
    spare_port_core0_ao22_1  B2  read_bit1_old
    spare_port_core0_ao22_1  Y   eco_read_bit1
}

# pins of existing cells that move to another net
# The flag flop joins the chain ahead of staging_q[11]. Bit 0 of the read value loses the ID decode, whose AND4
# input takes the net of its input A, so that the gate ANDs three terms.
set moves {
    {u_port_core.read_data_q[2]$_DFFE_PP_} D  eco_read_bit2
    {u_port_core.read_data_q[1]$_DFFE_PP_} D  eco_read_bit1
    {u_port_core.staging_q[11]$_DFFE_PP_}  SI eco_level_high_n
    _11211_                                D  read_term_a
}

# checks before any edit
# Each existing net must be there with a driver, each spare pin on its cluster's tie or open, and each moved pin on
# the net that release 1.2 gives it.
proc eco_fail {message} {
    puts "eco: $message"
    exit 1
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        eco_fail "no net $name in the base"
    }
    return $net
}
proc find_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        eco_fail "no instance $instance in the base"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "no pin $pin on $instance"
    }
    return $iterm
}
array set moved_from {
    {u_port_core.read_data_q[2]$_DFFE_PP_/D} net18670
    {u_port_core.read_data_q[1]$_DFFE_PP_/D} net19228
    {u_port_core.staging_q[11]$_DFFE_PP_/SI} _01237_
    _11211_/D                                net6812
}
foreach {function name} [array get net_of] {
    set net [find_net $name]
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1} {
        eco_fail "net $name ($function) has [llength $drivers] drivers"
    }
}
foreach {instance pin net} $wiring {
    set iterm [find_iterm $instance $pin]
    set now [$iterm getNet]
    regexp {^(spare_port_[a-z]+\d+)_} $instance -> cluster
    if {$now ne "NULL" && [$now getName] ni [list ${cluster}_high ${cluster}_low]} {
        eco_fail "$instance/$pin is on [$now getName], not on a tie of $cluster"
    }
    if {[[$iterm getInst] getPlacementStatus] ne "FIRM"} {
        eco_fail "$instance is not FIRM"
    }
}
foreach {instance pin net} $moves {
    set now [[find_iterm $instance $pin] getNet]
    if {$now eq "NULL" || [$now getName] ne $moved_from($instance/$pin)} {
        eco_fail "$instance/$pin is not on $moved_from($instance/$pin)"
    }
}

# nets of the change
# A net is routed again if one of its pins changes: the new nets, the nets that gain or lose a pin, and the ties.
proc net_for {name} {
    if {[info exists ::net_of($name)]} {
        return [find_net $::net_of($name)]
    }
    return [find_net $name]
}
set touched {}
foreach {instance pin name} [concat $wiring $moves] {
    set old [[find_iterm $instance $pin] getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
    }
    if {[info exists net_of($name)]} {
        lappend touched $net_of($name)
    } else {
        lappend touched $name
    }
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets routed again: [join $touched { }]"
set file [open $::env(ECO_REPORTS)/eco_nets.txt w]
puts $file [join $touched \n]
close $file

# Each net routed again must have had its wires on the change's layers only, or a mask above them would change.
set top_level [[[[ord::get_db] getTech] findLayer $::env(ECO_MAX_LAYER)] getRoutingLevel]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            eco_fail "net $name has wires on [$layer getName], above $::env(ECO_MAX_LAYER)"
        }
    }
}

# other nets held
# The detailed router would otherwise move neighbours of the new wires. Each other routed signal net becomes a
# special net for the route, with its wires and vias as fixed shapes, and gets its own wiring back afterwards.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set fixed [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $fixed $via $x $y NONE
        } else {
            odb::dbSBox_create $fixed [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $fixed]
}
puts "eco: [llength $held] other nets held in place"

# edits
# The combinational spares and the tie nets are dont_touch, and stay so once wired.
foreach {name reason} $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        eco_fail "net $name exists in the base"
    }
    odb::dbNet_create $block $name
}
set untouchable {}
foreach {instance pin name} [concat $wiring $moves] {
    set iterm [find_iterm $instance $pin]
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set net [net_for $name]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend untouchable $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
foreach object [lsort -unique $untouchable] {
    $object setDoNotTouch 1
}
foreach name $touched {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# route
# With every other net held, global routing routes the changed nets alone, and only on the change's layers.
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -verbose
# The detailed router reaches every pin of the top, the ports on the upper layers too, so it keeps the flow's layers
# and follows the changed nets' guides on the change's layers.
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "eco: $markers router markers after routing"
if {$markers > 0} {
    eco_fail "the changed nets did not route clean"
}
# held nets get their own wiring back
foreach item $held {
    lassign $item net wire fixed
    odb::dbSWire_destroy $fixed
    $net clearSpecial
    $wire attach $net
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
