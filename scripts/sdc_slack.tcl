# inputs
foreach name {SLACK_LIBS SLACK_NETLIST SLACK_SPEF SLACK_DESIGN SLACK_SDC SLACK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {SLACK_NETLIST SLACK_SPEF SLACK_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: no file $::env($name)"
    }
}
set plain [expr {[info exists ::env(SLACK_PLAIN)] && $::env(SLACK_PLAIN) eq "1"}]

# routed level at one corner
# LEFs are read only where at_mean_arrival is to tell the macros apart. A plain session reads the netlist, its
# parasitics and Liberty alone.
unset -nocomplain ::env(SCAN_EN_FREE)
foreach library $::env(SLACK_LIBS) {
    read_liberty $library
}
if {[info exists ::env(SLACK_LEFS)] && $::env(SLACK_LEFS) ne ""} {
    if {$plain} {
        error "a plain session reads no LEF"
    }
    foreach lef $::env(SLACK_LEFS) {
        read_lef $lef
    }
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_DESIGN)
if {![llength [get_cells -quiet *]]} {
    error "$::env(SLACK_DESIGN) does not link from the netlist and the Liberty views"
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "the Liberty time unit is not 1 ps, which the constraints assume"
}
read_spef $::env(SLACK_SPEF)

# constraints with the propagated tree
# The project's SDC is read as the generator reads it, with the mode's case analysis set after at_mean_arrival has
# measured the tree (scripts/held_cases.tcl). A plain session reads the file as it is and must not pick up the
# sign-off Tcl file through it.
if {$plain} {
    read_sdc $::env(SLACK_SDC)
} else {
    source [file join [file dirname [info script]] held_cases.tcl]
    set ::clock_tree_built 1
    read_sdc_holding_cases $::env(SLACK_SDC)
    apply_held_cases
}
if {$plain && ([namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne "")} {
    error "$::env(SLACK_SDC) loads the sign-off Tcl file"
}
set_propagated_clock [all_clocks]

# worst slack of all paths, of the paths from the inputs and of those to the outputs
proc worst {path_delay args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.4f $worst
}

set rows {}
foreach {check path_delay} {setup max hold min} {
    lappend rows "$check all [worst $path_delay]"
    lappend rows "$check inputs [worst $path_delay -from [all_inputs -no_clocks]]"
    lappend rows "$check outputs [worst $path_delay -to [all_outputs]]"
}
set report [open $::env(SLACK_REPORT) w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
