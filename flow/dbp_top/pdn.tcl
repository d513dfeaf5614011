set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 covers over the tiles
# The tiles keep bands of M6 free for the top's buses across them, so no M6 strap of the top may run over a tile.
# The generator stops straps only at obstructions, so each tile gets an M6 cover for the build of the grid, which
# open_bands.tcl takes off again.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbp_tile"} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# spine, margins and the mesh above the tiles
# The mesh is sized for about 75 mW a tile at the typical corner: with bumps 50 um apart it loses about 1.1% to the
# tile pins, inside the top's share of 2%. M8 and M9 carry only supply, at the widest strap the rules allow, and the
# pins of the block are the M9 straps, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# vias
# Vias above M6 take a wider cut pitch than the generator's default, which breaks the spacing rules of V6 and of
# the wires on M8 and M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, joined from the M7 straps to their M6 pins
define_pdn_grid -name tiles -macro -cells dbp_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# memories, whose supply pins are rails on M4
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_128x64} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
