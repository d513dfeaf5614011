# worst setup and hold slack of the paths through each pin of each tile instance, or "-" where no path passes
set tile_pins {}
foreach cell [get_cells -filter "ref_name == dbp_tile" *] {
    foreach pin [get_pins -of_objects $cell] {
        lappend tile_pins [list [get_full_name $pin] $pin]
    }
}
if {![llength $tile_pins]} {
    error "no pin of a dbp_tile instance found"
}

set output [open $pin_slack_file w]
foreach line $pin_slack_header {
    puts $output "# $line"
}
puts $output "pin direction setup hold"
foreach entry [lsort -dictionary -index 0 $tile_pins] {
    lassign $entry name pin
    set figures {}
    foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {$slack eq "INF"} {
            lappend figures -
        } elseif {[string is double -strict $slack]} {
            lappend figures [format %.1f $slack]
        } else {
            error "$property of $name is $slack"
        }
    }
    puts $output "$name [get_property $pin direction] [join $figures { }]"
}
close $output
