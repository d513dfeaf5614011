# case analysis held back while an SDC is read
# OpenSTA drops the rising arc of the kit's clock gates while their test pin is held at 1: that arc has no condition,
# and a conditional falling arc of the same pins then evaluates true, so that at_mean_arrival would find no register
# behind a gate. A mode's case analysis is therefore held back while the SDC is read, at_mean_arrival measures the
# tree with both edges through the gates whatever the mode holds, and apply_held_cases sets it afterwards.
proc read_sdc_holding_cases {path} {
    set ::held_cases {}
    rename ::set_case_analysis ::held_set_case_analysis
    proc ::set_case_analysis {args} {
        lappend ::held_cases $args
    }
    set failed [catch {read_sdc $path} message options]
    rename ::set_case_analysis {}
    rename ::held_set_case_analysis ::set_case_analysis
    if {$failed} {
        return -options $options $message
    }
}

proc apply_held_cases {} {
    foreach case $::held_cases {
        set_case_analysis {*}$case
    }
    set ::held_cases {}
}
