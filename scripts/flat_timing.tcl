# inputs
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF FLAT_SDC FLAT_REPORT
    FLAT_PENDING FLAT_SKEW_LIMIT FLAT_TILE_SKEW_LIMIT FLAT_TOP_SKEW_LIMIT FLAT_NEIGHBOUR_OFFSET_LIMIT
    FLAT_PORT_OFFSET_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {FLAT_SKEW_LIMIT FLAT_TILE_SKEW_LIMIT FLAT_TOP_SKEW_LIMIT FLAT_NEIGHBOUR_OFFSET_LIMIT FLAT_PORT_OFFSET_LIMIT} {
    if {![string is double -strict $::env($name)]} {
        error "$name is not a number: $::env($name)"
    }
}
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF FLAT_SDC FLAT_PENDING} {
    if {![file readable $::env($name)]} {
        error "$name: no file $::env($name)"
    }
}

# flat design
# The tile enters as its routed netlist, so every register of the block is timed. Every cell comes from Liberty,
# and no wire is estimated: each loaded net must carry the extracted parasitics of its own level.
unset -nocomplain ::env(SCAN_EN_FREE)
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes dbp_top]} {
    error "dbp_top does not link from the netlists and the Liberty views"
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "the Liberty time unit is not 1 ps, which the constraints and limits assume"
}
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dbp_tile" *] { get_full_name $cell }]]
if {[llength $tiles] < 2} {
    error "[llength $tiles] tile instances in the top netlist"
}

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# parasitics of every loaded net
source [file join [file dirname [info script]] parasitic_annotation.tcl]

# constraints of the mode, with the propagated tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# endpoint lists of the enable and the broadcast, written in the functional sessions that name a file for them
set path_file [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : ""}]
set path_lines {}
set path_uncertainty {}
set period [get_property [get_clocks clk] period]

# report rows
# A slack row misses when either slack is negative, a skew row when its figure is over its limit. A miss is open
# when signoff/pending lists its key, and fails otherwise. A group that finds no timed path always fails.
set pending [open $::env(FLAT_PENDING)]
set listed [lmap line [split [read $pending] \n] { lindex [split [string trim $line]] 0 }]
close $pending
set failures 0
set rows {}
set counts {}

proc verdict {miss key} {
    if {!$miss} {
        return ok
    }
    if {$key in $::listed} {
        return open
    }
    incr ::failures
    return FAIL
}

proc fail_row {group item reason} {
    incr ::failures
    lappend ::rows [format "%-10s %-22s %9s %9s %7s  %-6s %s" $group $item - - - FAIL $reason]
}

proc slack_row {group item figures} {
    lassign $figures setup hold count endpoint
    if {$setup eq "" || $hold eq ""} {
        fail_row $group $item "no timed path"
        return
    }
    set status [verdict [expr {$setup < 0 || $hold < 0}] flat_timing]
    lappend ::rows [format "%-10s %-22s %9.1f %9.1f %7s  %-6s %s" $group $item $setup $hold $count $status $endpoint]
}

# {setup hold paths endpoint}: worst setup and hold of the selected paths, the fewer of their endpoint counts, and
# the endpoint of the worst setup
proc slacks {args} {
    set figures {}
    foreach path_delay {max min} {
        set worst ""
        set endpoint ""
        set ends [find_timing_paths {*}$args -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $end endpoint]]
            }
        }
        lappend figures $worst [llength $ends] $endpoint
    }
    lassign $figures setup setup_count setup_endpoint hold hold_count
    list $setup $hold [expr {min($setup_count, $hold_count)}] $setup_endpoint
}

proc tile_of {name} {
    foreach tile $::tiles {
        if {[string first $tile/ $name] == 0} {
            return $tile
        }
    }
    return ""
}

proc label {tile} {
    if {[regexp {\[(\d+)\]} $tile -> index]} {
        return $index
    }
    return $tile
}

proc full_names {objects} {
    lsort -unique [lmap object $objects { get_full_name $object }]
}

proc top_registers {pattern} {
    set registers {}
    foreach cell [all_registers -cells -edge_triggered] {
        set name [get_full_name $cell]
        if {[tile_of $name] eq "" && [string match $pattern $name]} {
            lappend registers $cell
        }
    }
    if {![llength $registers]} {
        error "no register of the top matches $pattern"
    }
    return $registers
}

# {problems uncertainty} of one path as an ordinary single-cycle check on clk: launched from its register's own
# clock arrival, captured one period later for setup or at the launch edge for hold, and required at that edge plus
# the capture clock's delay and the CRPR credit, less the setup time or plus the hold time. What is left of the
# required time is the clock uncertainty, which must be the same on every path.
proc path_check {end path_delay} {
    set role [expr {$path_delay eq "max" ? "setup" : "hold"}]
    set problems {}
    if {![$end is_check] || [$end is_path_delay] || [$end check_role] ne $role} {
        lappend problems "no plain $role check"
    }
    foreach side {startpoint_clock endpoint_clock} {
        if {[catch {get_name [get_property $end $side]} clock] || $clock ne "clk"} {
            lappend problems "$side not clk"
        }
    }
    set edge [sta::time_sta_ui [$end target_clk_time]]
    if {abs($edge - ($path_delay eq "max" ? $::period : 0.0)) > 0.01} {
        lappend problems [format "captured at %.1f" $edge]
    }
    set first [lindex [get_property $end points] 0]
    set clock_pin [get_pins -of_objects [get_cells -of_objects [$first pin]] -filter "is_clock"]
    set launch [expr {[sta::time_sta_ui [$first arrival]] - [get_property $clock_pin arrival_${path_delay}_rise]}]
    if {$launch < 0 || $launch > $::period} {
        lappend problems [format "launched %.1f after its clock" $launch]
    }
    set required [sta::time_sta_ui [$end data_required_time]]
    set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set crpr [sta::time_sta_ui [$end check_crpr]]
    if {$path_delay eq "max"} {
        set uncertainty [expr {$edge + $clock_delay + $crpr - $margin - $required}]
    } else {
        set uncertainty [expr {$required - $edge - $clock_delay - $crpr - $margin}]
    }
    list $problems $uncertainty
}

# A list line for every expected endpoint, with its worst setup and hold slack and the problems of both paths. The
# paths must reach exactly the expected endpoints in both checks, with one clock uncertainty for each check.
proc path_list {group expected args} {
    set expected [full_names $expected]
    set slack_of {}
    set problems_of {}
    foreach path_delay {max min} {
        set uncertainties {}
        foreach end [find_timing_paths {*}$args -path_delay $path_delay -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set endpoint [get_full_name [get_property $end endpoint]]
            lassign [path_check $end $path_delay] problems uncertainty
            dict set slack_of $endpoint $path_delay [get_property $end slack]
            dict lappend problems_of $endpoint {*}$problems
            lappend uncertainties $uncertainty
        }
        if {![llength $uncertainties]} {
            fail_row $group "every endpoint" "no $path_delay path found"
            return
        }
        if {[dict exists $::path_uncertainty $path_delay]} {
            lappend uncertainties {*}[dict get $::path_uncertainty $path_delay]
        }
        set low [tcl::mathfunc::min {*}$uncertainties]
        set high [tcl::mathfunc::max {*}$uncertainties]
        if {$high - $low > 0.05} {
            fail_row $group "every endpoint" [format "%s uncertainty from %.2f to %.2f" $path_delay $low $high]
        }
        dict set ::path_uncertainty $path_delay [list $low $high]
    }

    set outside {}
    foreach endpoint [dict keys $slack_of] {
        if {$endpoint ni $expected} {
            lappend outside $endpoint
        }
    }
    if {[llength $outside]} {
        fail_row $group "every endpoint" "[llength $outside] timed endpoints outside the fanout ([lindex $outside 0])"
    }
    set failed {}
    set setups {}
    set holds {}
    set worst ""
    foreach endpoint $expected {
        set tile [tile_of $endpoint]
        set figures {}
        set problems [expr {[dict exists $problems_of $endpoint] ? [dict get $problems_of $endpoint] : {}}]
        foreach path_delay {max min} role {setup hold} {
            if {[dict exists $slack_of $endpoint $path_delay]} {
                lappend figures [format %.1f [dict get $slack_of $endpoint $path_delay]]
            } else {
                lappend figures -
                lappend problems "no $role path"
            }
        }
        lassign $figures setup hold
        if {[llength $problems]} {
            lappend failed $endpoint
        } else {
            lappend setups $setup
            lappend holds $hold
            if {$worst eq "" || $setup < [lindex $worst 0]} {
                set worst [list $setup $endpoint]
            }
        }
        set check [expr {[llength $problems] ? [join [lsort -unique $problems] {; }] : "single-cycle"}]
        lappend ::path_lines [list $group [expr {$tile eq "" ? "top" : [label $tile]}] $endpoint $setup $hold $check]
    }
    if {[llength $failed]} {
        fail_row $group "every endpoint" "[llength $failed] of [llength $expected] endpoints not single-cycle\
            checks ([lindex $failed 0])"
    } else {
        slack_row $group "every endpoint" [list [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds] \
            [llength $expected] [lindex $worst 1]]
    }
    lappend ::counts "$group endpoints listed [llength $expected]"
}

# overall
set overall {}
foreach path_delay {max min} {
    set worst ""
    set endpoint ""
    foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < $worst} {
            set worst [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
        }
    }
    lappend overall $worst $endpoint
}
lassign $overall setup setup_endpoint hold hold_endpoint
slack_row overall "worst paths" [list $setup $hold - "setup at $setup_endpoint, hold at $hold_endpoint"]

# enable
# en_q to the enable pin of every clock gate inside the tiles, each of which must be reached and timed
set enable_registers [top_registers *en_q*]
set gate_enables {}
lappend counts "tiles [llength $tiles]" "en_q registers [llength $enable_registers]"
foreach tile $tiles {
    set gates [get_cells -quiet -filter "is_clock_gate == 1" $tile/*]
    set enables [get_fanout -from [get_pins $tile/enable] -endpoints_only]
    set reached [full_names [get_cells -of_objects $enables]]
    if {![llength $gates] || $reached ne [full_names $gates]} {
        error "the enable pin of $tile reaches [llength $reached] cells, and the tile has [llength $gates] clock gates"
    }
    set figures [slacks -from $enable_registers -to $enables]
    if {[lindex $figures 2] != [llength $gates]} {
        fail_row enable "tile [label $tile]" "[lindex $figures 2] of [llength $gates] clock gates timed from en_q"
    } else {
        slack_row enable "tile [label $tile]" $figures
    }
    lappend gate_enables {*}$enables
}
slack_row enable "all tiles" [slacks -from $enable_registers -to $gate_enables]
lappend counts "tile clock gates [llength $gate_enables]"

# The forward walk from en_q ends at the tile pins, so the top's own endpoints join the tiles' clock gates.
if {$path_file ne ""} {
    set outputs [get_pins -of_objects $enable_registers -filter "direction == output"]
    set top_ends [get_fanout -from $outputs -endpoints_only]
    path_list enable [concat $top_ends $gate_enables] -from $enable_registers
}

# broadcast
# profile_q to the registers that each tile's profile pins reach: the multipliers' operand registers and the
# copies that travel with the vector
set profile_registers [top_registers *profile_q*]
set operands {}
set profile_pins {}
foreach tile $tiles {
    lappend profile_pins {*}[get_pins $tile/profile*]
    set reached [get_fanout -from [get_pins $tile/profile*] -endpoints_only]
    set figures [slacks -from $profile_registers -to $reached]
    if {![llength $reached] || [lindex $figures 2] != [llength $reached]} {
        fail_row broadcast "tile [label $tile]" "[lindex $figures 2] of [llength $reached] endpoints timed from profile_q"
    } else {
        slack_row broadcast "tile [label $tile]" $figures
    }
    lappend operands {*}$reached
}
slack_row broadcast "all tiles" [slacks -from $profile_registers -to $operands]
lappend counts "profile_q registers [llength $profile_registers]" "broadcast endpoints [llength $operands]"
if {$path_file ne ""} {
    path_list broadcast $operands -from $profile_registers -through $profile_pins
    set top_loads 0
    set outputs [get_pins -of_objects $profile_registers -filter "direction == output"]
    foreach end [get_fanout -from $outputs -endpoints_only] {
        if {[tile_of [get_full_name $end]] eq ""} {
            incr top_loads
        }
    }
}

# neighbour links
# Every tile edge receives from exactly one edge of another tile: the tile that launches the paths to the registers
# that the receiving pins reach, and the edge whose output pins those paths pass. The search runs from the receiving
# side, because the top's hold buffers on these nets end a forward walk at the tile pins.
set links {}
foreach tile $tiles {
    foreach edge {west east} {
        set to "[label $tile][string toupper [string index $edge 0]]"
        set endpoints [get_fanout -from [get_pins $tile/${edge}_*_in*] -endpoints_only]
        set senders [lsort -unique [lmap end [find_timing_paths -to $endpoints -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1] { tile_of [get_full_name [get_property $end startpoint]] }]]
        if {![llength $endpoints] || [llength $senders] != 1 || [lindex $senders 0] in [list "" $tile]} {
            fail_row neighbour $to "[llength $endpoints] endpoints, launched from [llength $senders] tiles"
            continue
        }
        set sender [lindex $senders 0]
        set found 0
        foreach sending_edge {west east} {
            set figures [slacks -through [get_pins $sender/${sending_edge}_*_out*] -to $endpoints]
            if {[lindex $figures 2] == [llength $endpoints]} {
                set from "[label $sender][string toupper [string index $sending_edge 0]]"
                dict set links $from->$to [concat [list $sender $tile] $figures]
                incr found
            }
        }
        if {$found != 1} {
            fail_row neighbour $to "paths from $found edges of [label $sender] reach all [llength $endpoints] endpoints"
        }
    }
}
foreach tile $tiles {
    foreach edge {W E} {
        set launched [llength [lsearch -all -glob [dict keys $links] "[label $tile]$edge->*"]]
        if {$launched != 1} {
            fail_row neighbour "[label $tile]$edge" "launches $launched links"
        }
    }
}
lappend counts "links [dict size $links]"
set seam [lsort [list [lindex $tiles 0] [lindex $tiles end]]]
set seam_found 0
dict for {name link} $links {
    slack_row neighbour $name [lrange $link 2 end]
    if {[lsort [lrange $link 0 1]] eq $seam} {
        slack_row seam $name [lrange $link 2 end]
        incr seam_found
    }
}
if {$seam_found != 2} {
    fail_row seam "[label [lindex $seam 1]]<->[label [lindex $seam 0]]" "$seam_found of 2 directions timed"
}

# results
# tile result registers through the results_out pins to the output registers at the east edge, one for each bit
set result_pins {}
set outputs {}
foreach tile $tiles {
    set pins [get_pins $tile/results_out*]
    set reached [get_fanout -from $pins -endpoints_only]
    set figures [slacks -through $pins -to $reached]
    if {[llength $reached] < [llength $pins] || [lindex $figures 2] != [llength $reached]} {
        fail_row results "tile [label $tile]" "[lindex $figures 2] of [llength $reached] endpoints timed"
    } else {
        slack_row results "tile [label $tile]" $figures
    }
    lappend result_pins {*}$pins
    lappend outputs {*}$reached
}
slack_row results "all tiles" [slacks -through $result_pins -to $outputs]

# scan enable
# In shift, scan_en to the scan enable of every scan flop and the test enable of every clock gate that it reaches,
# in the top and in each tile, every one of them timed. The forward walk from the port ends at the tile pins, so
# each tile's loads are found from its own scan_en pin.
if {$::env(FLAT_MODE) eq "shift"} {
    set scan_enable_loads {}
    foreach load [get_fanout -from [get_ports scan_en] -endpoints_only] {
        if {[tile_of [get_full_name $load]] eq ""} {
            dict lappend scan_enable_loads top $load
        }
    }
    foreach tile $tiles {
        foreach load [get_fanout -from [get_pins $tile/scan_en] -endpoints_only] {
            dict lappend scan_enable_loads "tile [label $tile]" $load
        }
    }
    set every_load {}
    foreach item [concat top [lmap tile $tiles { list tile [label $tile] }]] {
        if {![dict exists $scan_enable_loads $item]} {
            fail_row scan_en $item "no scan enable reached"
            continue
        }
        set loads [dict get $scan_enable_loads $item]
        set figures [slacks -from [get_ports scan_en] -to $loads]
        if {[lindex $figures 2] != [llength $loads]} {
            fail_row scan_en $item "[lindex $figures 2] of [llength $loads] scan enables timed"
        } else {
            slack_row scan_en $item $figures
        }
        lappend every_load {*}$loads
    }
    if {[llength $every_load]} {
        slack_row scan_en "all" [slacks -from [get_ports scan_en] -to $every_load]
    }
    lappend counts "scan enables [llength $every_load]"
}

# clock arrival
# Arrival of clk at the clock pin of every register of the block, in the tiles and the top, through the propagated
# tree with the parasitics of both levels. It is taken midway between early and late, so that the derates for
# variation do not widen the spread, as for the mean arrival that port delays count from. Clock gates and memories
# are left out.
set arrivals {}
set arrival_of {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2}]
    dict lappend arrivals [tile_of [get_full_name $pin]] $arrival
    dict set arrival_of [get_full_name $cell] $arrival
}
foreach tile [concat {""} $tiles] {
    if {![dict exists $arrivals $tile] || [llength [dict get $arrivals $tile]] < 2} {
        error "fewer than two registers on clk in [expr {$tile eq "" ? "the top" : $tile}]"
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc skew_row {item values average figure limit} {
    set status [verdict [expr {$figure > $limit}] flat_skew]
    lappend ::rows [format "%-10s %-22s %9.1f %9.1f %9.1f %7d  %-6s %.1f (limit %s)" skew $item \
        [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] [llength $values] $status $figure $limit]
}

proc spread_row {item values limit} {
    skew_row $item $values [mean $values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $limit
}

set everything [concat {*}[dict values $arrivals]]
lappend counts "registers on clk [llength $everything]"
set block_mean [mean $everything]
spread_row "block" $everything $::env(FLAT_SKEW_LIMIT)
set tile_means {}
foreach tile $tiles {
    spread_row "tile [label $tile]" [dict get $arrivals $tile] $::env(FLAT_TILE_SKEW_LIMIT)
    dict set tile_means $tile [mean [dict get $arrivals $tile]]
}

# the tiles at their mean arrival, as their timing views place them, with the top's own registers
spread_row "tile means and top" [concat [dict values $tile_means] [dict get $arrivals ""]] $::env(FLAT_TOP_SKEW_LIMIT)

# mean arrivals of the two tiles of every link
set pairs {}
dict for {name link} $links {
    dict set pairs [lsort [lrange $link 0 1]] 1
}
foreach pair [dict keys $pairs] {
    lassign $pair one other
    spread_row "means [label $one] and [label $other]" [list [dict get $tile_means $one] [dict get $tile_means $other]] \
        $::env(FLAT_NEIGHBOUR_OFFSET_LIMIT)
}

# port registers, which take in_* or feed out_*, against the block's mean arrival that their port delays count from
set ports {}
foreach cell [full_names [concat [get_fanout -from [get_ports in_*] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports out_*] -startpoints_only -only_cells]]] {
    if {[dict exists $arrival_of $cell]} {
        lappend ports [dict get $arrival_of $cell]
    }
}
if {![llength $ports]} {
    error "no port register found from in_* or to out_*"
}
lappend counts "port registers [llength $ports]"
skew_row "port registers" $ports $block_mean \
    [tcl::mathfunc::max {*}[lmap arrival $ports { expr {abs($arrival - $block_mean)} }]] $::env(FLAT_PORT_OFFSET_LIMIT)

# table
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing, $::env(FLAT_CORNER) corner, $::env(FLAT_MODE) mode (ps)"
puts $report "found: [join $counts {, }]"
puts $report [format "%-10s %-22s %9s %9s %7s  %-6s %s" group item setup hold paths status "worst setup endpoint"]
puts $report [format "%-10s %-22s %9s %9s %9s %7s  %-6s %s" "" "clock arrival at" min mean max pins "" \
    "spread or offset"]
foreach row $rows {
    puts $report $row
}
puts $report "$failures rows failed"
close $report

# endpoint list
if {$path_file ne ""} {
    set output [open $path_file w]
    puts $output "# enable and broadcast endpoints (ps)"
    puts $output "# corner: $::env(FLAT_CORNER)"
    puts $output "# mode: $::env(FLAT_MODE)"
    puts $output "# period: [format %.1f $period]"
    puts $output "# enable from: [join [full_names $enable_registers] {, }]"
    set sources [lsort -dictionary [full_names $profile_registers]]
    puts $output "# broadcast from: [llength $sources] registers, [lindex $sources 0] to [lindex $sources end]"
    puts $output "# broadcast top loads: $top_loads"
    set uncertainty {}
    foreach path_delay {max min} {
        if {[dict exists $path_uncertainty $path_delay]} {
            lassign [dict get $path_uncertainty $path_delay] low high
            lappend uncertainty [format %.1f [expr {($low + $high) / 2}]]
        } else {
            lappend uncertainty -
        }
    }
    puts $output "# uncertainty: setup [lindex $uncertainty 0], hold [lindex $uncertainty 1]"
    puts $output "group tile endpoint setup hold check"
    foreach line $path_lines {
        puts $output [join $line " "]
    }
    close $output
}

# slack at the tile pins, for the comparison with the tile's timing views
if {[info exists ::env(FLAT_PINS)] && $::env(FLAT_PINS) ne ""} {
    set pin_slack_file $::env(FLAT_PINS)
    set pin_slack_header [list "view: flat" "corner: $::env(FLAT_CORNER)" "mode: $::env(FLAT_MODE)"]
    source [file join [file dirname [info script]] tile_pin_slack.tcl]
}

puts [exec cat $::env(FLAT_REPORT)]
exit [expr {$failures > 0}]
