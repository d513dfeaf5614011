# nets and cells from the sample input ports to the registers that take them
proc sample_paths {} {
    set nets {}
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match in_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set front [list [$bterm getNet]]
        for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                lappend nets $net
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential] || [$master isBlock]} continue
                    lappend cells $inst
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }
    list [lsort -unique $nets] [lsort -unique $cells]
}

# keeps repair off the sample paths; returns what it marked
proc hold_back_samples {} {
    lassign [sample_paths] nets cells
    set marked {}
    foreach object [concat $nets $cells] {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend marked $object
        }
    }
    puts "samples: [llength $nets] nets and [llength $cells] cells from the sample inputs held back from repair"
    return $marked
}

proc release_samples {marked} {
    foreach object $marked {
        $object setDoNotTouch 0
    }
}
