set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set reports [file rootname $output]

# libraries at the slow corner
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_THREADS)

# sources
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)

# registers and clock gates as written
# The sign-off structure check pairs registers by name with the RTL, so constant and equal registers stay, and each
# keeps the polarity of its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the tree is taken as ideal here. A clock on a port
# would else lend its estimated depth to every input and take it from every output.
set_clock_latency 0 [all_clocks]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# level settings
set level_settings [file join [file dirname [info script]] synth_$top.tcl]
if {[file exists $level_settings]} {
    source $level_settings
}

# The stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# results
report_results > $reports.results.txt
report_estimate -path_count 4 > $reports.estimate.txt
report_cell_usage > $reports.cells.txt
report_checks -path_count 20 -as_given > $reports.paths.txt
write_register_record $reports.registers.tsv
write_netlist $output

# threshold flavours
set counts [dict create L 0 R 0 SL 0 other 0]
set cells [get_cells *]
foreach cell $cells {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total [llength $cells]
set out [open $reports.flavours.txt w]
puts $out "cells $total"
dict for {flavour count} $counts {
    puts $out [format "%-5s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $out
