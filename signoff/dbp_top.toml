include = "signoff/dbp_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dbp_top.v"
def = "build/dbp_top/results/6_final.def"
gds = "build/dbp_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbp_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "dbp_tile"
lef = "build/dbp_tile/abstract/dbp_tile.lef"
gds = "build/dbp_tile/results/6_final.gds"
lib = { slow = "build/dbp_tile/abstract/dbp_tile_slow.lib", fast = "build/dbp_tile/abstract/dbp_tile_fast.lib", typical = "build/dbp_tile/abstract/dbp_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
