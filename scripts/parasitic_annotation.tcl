# A driver pin without a net or loads, such as an adder's unused carry, needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood:\n$annotation"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {$partial > 0 || [llength $missing]} {
    error "$partial drivers with part of their parasitics and [llength $missing] loaded drivers with none\
        ([lrange $missing 0 9])"
}
