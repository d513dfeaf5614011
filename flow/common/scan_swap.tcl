set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
    error "no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $enable_net
}

# registers that stay plain
# A level may name registers that keep their plain flop and stay off the chains, such as the stages of its
# synchronizers (SCAN_PLAIN_REGISTERS, patterns of instance names).
set plain_patterns {}
if {[info exists ::env(SCAN_PLAIN_REGISTERS)]} {
    set plain_patterns $::env(SCAN_PLAIN_REGISTERS)
}

# each plain flop becomes the scan flop of its drive and flavour
# swapMaster needs equal pins, so each flop is rebuilt under its own name, which keeps the register names that the
# equivalence check pairs. The scan input stays open until the chains are stitched after the first placement.
set swapped 0
set kept_plain 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set plain 0
    foreach pattern $plain_patterns {
        if {[string match $pattern [$inst getName]]} {
            set plain 1
        }
    }
    if {$plain} {
        incr kept_plain
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}

# flops without a scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFFHQx|DFFLQ)} $master]} {
        error "flop $master [$inst getName] has no scan twin"
    }
}
puts "scan: $swapped flops swapped for scan flops, $kept_plain kept plain"
