include = "signoff/dbp_top_1p.limits.toml"
design = "$src/designs/dbp_top_1p.json"
patience = 3

# The one-position derivative's sources are the patched copy that make one-position-source writes, with release
# 1.3's change, and its layouts are built under one_position in the build folder.
[vars]
src = "build/one_position/source"
out = "build/one_position"

[files]
synth = "$out/synth/dbp_top.v"
def = "$out/dbp_top/results/6_final.def"
gds = "$out/dbp_top/results/6_final.gds"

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
lef = "$out/dbp_tile/abstract/dbp_tile.lef"
gds = "$out/dbp_tile/results/6_final.gds"
lib = { slow = "$out/dbp_tile/abstract/dbp_tile_slow.lib", fast = "$out/dbp_tile/abstract/dbp_tile_fast.lib", typical = "$out/dbp_tile/abstract/dbp_tile_typical.lib" }
# the one-position tile's own verdict
report = "build/signoff/dbp_tile_1p/report.json"

[[inserted]]
hold = { scan_en = 0, "dbp_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so each tile's scan inputs come from the last top flop of its chain in place of the scan_in port, and they are read only with scan_en at 1"

# every bit of the profile changed alone and back, so that a profile copy whose gate misses a one-bit change shows
[[extra_bench]]
top = "dbp_profile_change_tb"
files = ["$src/tb/dbp_bench_pkg.sv", "tests/dbp_profile_change_tb.sv"]
plusargs = ["+seed=1"]

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_port_cfg.request_q"]
reason = "the register port's request, raised in the cfg_clk domain and held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_core.acknowledge_q", "u_port_core.ready_q"]
reason = "the core's acknowledge and its ready flag after a core reset, both levels held for many cfg_clk cycles"

[[crossing]]
scheme = "qualified"
from = ["u_port_cfg.held_address_q", "u_port_cfg.held_write_q", "u_port_cfg.held_data_q"]
reason = "address, write flag and data stay stable while the request is high, and the core reads them only under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_port_core.read_data_q"]
reason = "the core's read data stays stable while its acknowledge is high, and the cfg_clk side takes it only under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "each reset pin is asserted asynchronously into its own two-flop synchronizer"
