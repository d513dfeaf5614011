set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and vertical straps
# The tile keeps 1% of static drop. The stock grid, with straps every 5.4 um, dropped 2.0% even without bands, so the
# M5 straps stand three times as dense and the M6 straps twice, for 0.7%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3

# M6 straps between the bands kept for the top
# The bands are the M6 routing blockages of the floorplan. Each stretch between them gets its own pairs of straps
# at 2.7 um, and the block's supply pins are these straps.
set strap_pitch 2.7
set strap_pair [expr {2 * 0.288 + 0.096}]
set clearance 0.5
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
set bands [lsort -real -index 0 $bands]
set bottom $core_bottom
set stretches {}
foreach band $bands {
    lappend stretches [list $bottom [lindex $band 0]]
    set bottom [lindex $band 1]
}
lappend stretches [list $bottom $core_top]

set straps 0
foreach stretch $stretches {
    lassign $stretch low high
    set room [expr {$high - $low - 2 * $clearance - $strap_pair}]
    if {$room < 0} continue
    set pairs [expr {int(floor($room / $strap_pitch)) + 1}]
    set spare [expr {$room - ($pairs - 1) * $strap_pitch}]
    set offset [expr {$low + $clearance + $spare / 2 - $core_bottom}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $offset -number_of_straps $pairs
    incr straps $pairs
}
puts "pdn: $straps pairs of M6 straps in [llength $stretches] stretches beside [llength $bands] bands"

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

