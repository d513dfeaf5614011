# full reports of chosen paths in one timing context, for comparing a path between contexts
# PATHS_CONTEXT is one of
#   tile  the tile's routed netlist alone, with TILE_SPEF and the tile's SDC
#   flat  both routed netlists as one design, with TOP_SPEF, TILE_SPEF for every tile and the top's SDC
#   view  the top's routed netlist with the tiles as their Liberty view (in PATHS_LIBS), TOP_SPEF and the top's SDC
# PATHS_LIST names a file with a path a line, "FROM THROUGH TO" for the worst path from FROM through THROUGH to TO,
# with "-" for a part that the path need not name (at least one part is named). THROUGH may list
# pins joined by commas, which the path passes in that order. Pins are written as the context names them. A fourth
# field "slew=PS" is a trial: the path is reported a second time with that slew assigned at TO, rising and falling,
# which stays assigned for the lines that follow. PATHS_DELAY is max (setup) or min (hold). Each path is
# reported with the clock paths expanded, the slew, load and fanout of every stage and the wire delay at each input
# pin. A path that the context does not time, or a pin that it does not have, fails the session.
# PATHS_SETTINGS, if set, names a Tcl file of timer settings that is sourced after the constraints.
# PATHS_ENDPOINTS, if set in the tile and flat contexts, names a file that gets the setup slack at the data pin of
# every register of the tile, a line each, "TILE PIN SLACK" with TILE "-" for the tile alone and the tile instance
# in the flat design.
# PATHS_PORTS, if set, names input ports (patterns allowed); PATHS_PORTS_REPORT then gets, for each, the slack of the
# worst path from it and the number of cells on that path whose names match PATHS_HOLD_CELLS (hold*), a line each,
# "PORT SLACK CELLS ENDPOINT", and a closing summary line.
foreach name {PATHS_CONTEXT PATHS_LIBS PATHS_SDC PATHS_LIST PATHS_DELAY PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set context $::env(PATHS_CONTEXT)
switch -- $context {
    tile { set files {TILE_NETLIST TILE_SPEF} }
    flat { set files {TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF} }
    view { set files {TOP_NETLIST TOP_SPEF} }
    default { error "PATHS_CONTEXT is tile, flat or view, not $context" }
}
if {$::env(PATHS_DELAY) ni {max min}} {
    error "PATHS_DELAY is max or min, not $::env(PATHS_DELAY)"
}
foreach name [concat $files PATHS_SDC PATHS_LIST] {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name: no file [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
    }
}

unset -nocomplain ::env(SCAN_EN_FREE)
foreach library $::env(PATHS_LIBS) {
    read_liberty $library
}
if {$context ne "view"} {
    read_verilog $::env(TILE_NETLIST)
}
if {$context ne "tile"} {
    read_verilog $::env(TOP_NETLIST)
}
set design [expr {$context eq "tile" ? "dbp_tile" : "dbp_top"}]
if {![link_design -no_black_boxes $design]} {
    error "$design does not link"
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "the Liberty time unit is not 1 ps"
}
if {$context eq "tile"} {
    read_spef $::env(TILE_SPEF)
} else {
    read_spef $::env(TOP_SPEF)
    if {$context eq "flat"} {
        foreach tile [get_cells -filter "ref_name == dbp_tile" *] {
            read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
        }
    }
}
source [file join [file dirname [info script]] parasitic_annotation.tcl]

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PATHS_SETTINGS)] && $::env(PATHS_SETTINGS) ni {"" -}} {
    source $::env(PATHS_SETTINGS)
}

set list [open $::env(PATHS_LIST)]
set lines [split [read $list] \n]
close $list
set report [open $::env(PATHS_REPORT) w]
puts $report "# context: $context, delay: $::env(PATHS_DELAY), constraints: [file tail $::env(PATHS_SDC)]"
foreach file $files {
    puts $report "# $file: $::env($file)"
}
set count 0
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set trial ""
    set title $line
    if {[llength $line] == 4} {
        if {![regexp {^slew=([0-9.]+)$} [lindex $line 3] -> trial] || [lindex $line 2] eq "-"} {
            error "PATHS_LIST: a fourth field is slew=PS, with TO named: $line"
        }
        set line [join [lrange $line 0 2] " "]
        set title $line
    }
    if {[llength $line] != 3 || $line eq "- - -"} {
        error "PATHS_LIST: not \"FROM THROUGH TO\": $line"
    }
    set options [list -path_delay $::env(PATHS_DELAY)]
    foreach name $line option {-from -through -to} {
        if {$name eq "-"} continue
        foreach part [expr {$option eq "-through" ? [split $name ,] : [list $name]}] {
            set pin [get_pins -quiet $part]
            if {![llength $pin]} {
                set pin [get_ports -quiet $part]
            }
            if {![llength $pin]} {
                error "no pin or port $part in the $context context"
            }
            lappend options $option $pin
        }
    }
    set path [find_timing_paths {*}$options]
    if {![llength $path] || [get_property $path slack] eq ""} {
        error "no timed path for $line in the $context context"
    }
    puts $report "\n## $title"
    puts $report [format "slack %.2f" [get_property $path slack]]
    with_output_to_variable text {
        report_checks {*}$options -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
    }
    puts $report $text
    if {$trial ne ""} {
        set to_pin [lindex $options [expr {[lsearch -exact $options -to] + 1}]]
        set_assigned_transition -rise $trial $to_pin
        set_assigned_transition -fall $trial $to_pin
        set path [find_timing_paths {*}$options]
        puts $report "\n## trial: $title with a slew of $trial ps assigned at the end"
        puts $report [format "slack %.2f" [get_property $path slack]]
        with_output_to_variable text {
            report_checks {*}$options -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
        }
        puts $report $text
    }
    incr count
}
close $report
if {!$count} {
    error "PATHS_LIST names no path"
}

# setup slack at every register's data pin of the tile, in the tile alone or in each tile of the flat design
if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
    if {$context eq "view"} {
        error "PATHS_ENDPOINTS needs the tile's netlist, which the view context does not read"
    }
    set instances [expr {$context eq "tile" ? [list {}]
        : [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dbp_tile" *] { get_full_name $cell }]]}]
    set file [open $::env(PATHS_ENDPOINTS) w]
    set total 0
    set data_pins [lmap pin [all_registers -data_pins] {
        if {[lindex [split [get_full_name $pin] /] end] ne "D"} continue
        set pin
    }]
    foreach instance $instances {
        set prefix [expr {$instance eq "" ? "" : "$instance/"}]
        set pins 0
        foreach pin $data_pins {
            set name [get_full_name $pin]
            if {$prefix ne "" && [string first $prefix $name] != 0} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || abs($slack) > 1e20} continue
            puts $file [format "%s %s %.4f" [expr {$instance eq "" ? "-" : $instance}] \
                [string range $name [string length $prefix] end] $slack]
            incr pins
        }
        if {!$pins} {
            error "no timed register data pin in [expr {$instance eq "" ? "the tile" : $instance}]"
        }
        incr total $pins
    }
    close $file
    puts "setup slack at $total register data pins in $::env(PATHS_ENDPOINTS)"
}
# the worst path from each named input port, with the hold cells on it
if {[info exists ::env(PATHS_PORTS)] && $::env(PATHS_PORTS) ne ""} {
    set pattern [expr {[info exists ::env(PATHS_HOLD_CELLS)] ? $::env(PATHS_HOLD_CELLS) : "hold*"}]
    set ports [get_ports -quiet $::env(PATHS_PORTS)]
    if {![llength $ports]} {
        error "no port matches $::env(PATHS_PORTS)"
    }
    set file [open $::env(PATHS_PORTS_REPORT) w]
    set slacks {}
    set cells {}
    foreach port $ports {
        set path [find_timing_paths -from $port -path_delay $::env(PATHS_DELAY)]
        if {![llength $path] || [get_property $path slack] eq ""} {
            error "no timed path from [get_full_name $port]"
        }
        set holds 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # a port has no instance
            if {[catch {get_property $pin instance} instance] || [get_property $pin direction] ne "output"} continue
            if {[string match $pattern [get_name $instance]]} {
                incr holds
            }
        }
        set slack [get_property $path slack]
        lappend slacks $slack
        lappend cells $holds
        puts $file [format "%s %.2f %d %s" [get_full_name $port] $slack $holds [get_full_name [get_property $path endpoint]]]
    }
    set sorted [lsort -real $slacks]
    set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
    puts $file [format "# %d ports, slack min %.2f median %.2f max %.2f ps, %s cells on the paths: %d in all, %.2f a path, at most %d" \
        [llength $slacks] [lindex $sorted 0] $middle [lindex $sorted end] $pattern [tcl::mathop::+ {*}$cells] \
        [expr {double([tcl::mathop::+ {*}$cells]) / [llength $cells]}] [tcl::mathfunc::max {*}$cells]]
    close $file
    puts "worst paths from [llength $slacks] ports in $::env(PATHS_PORTS_REPORT)"
}
puts "$count paths of the $context context in $::env(PATHS_REPORT)"
exit 0
