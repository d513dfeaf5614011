include = "signoff/dbp_tile_1p.limits.toml"
design = "$src/designs/dbp_tile_1p.json"

# The one-position derivative's sources are the patched copy that make one-position-source writes, and its layouts
# are built under one_position in the build folder.
[vars]
src = "build/one_position/source"
out = "build/one_position"

[files]
synth = "$out/synth/dbp_tile.v"
def = "$out/dbp_tile/results/6_final.def"
gds = "$out/dbp_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbp_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the plan's tile budgets, as the delay left outside the tile
[[timing.port]]
name = "enable"
modes = ["func"]
input_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "profile*"
modes = ["func"]
input_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "samples_in*"
modes = ["func"]
input_ns = [0.0, 0.2963]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "results_out*"
modes = ["func"]
output_ns = [0.0, 0.5185]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*_sample_in*"
modes = ["func"]
input_ns = [0.0, 0.5185]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*_power_in*"
modes = ["func"]
input_ns = [0.0, 0.5185]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*_sample_out*"
modes = ["func"]
output_ns = [0.0, 0.5926]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*_power_out*"
modes = ["func"]
output_ns = [0.0, 0.5926]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# static straps, tied beside the pins
[[timing.port]]
name = "*_seam*"
modes = ["func"]
input_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# the rest of the block around the tile, for the bench
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# the tile beside its mirror image, for the east straps that the top never ties
[[extra_bench]]
top = "dbp_tile_mirror_tb"
files = ["tests/dbp_tile_mirror_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
