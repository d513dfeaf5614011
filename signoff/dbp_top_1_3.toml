# release 1.3, the metal-only change at the top on release 1.2's routed base
# The change is judged on the specification's limits of the top, with the patched sources' design and bench, the
# patched top's synthesized netlist as files.synth, and the layout that the change's stage writes. Its [frozen] table
# compares that layout with release 1.2's routed top.
include = "signoff/dbp_top.limits.toml"
design = "$eco/source/design.json"
patience = 3

# the change's build folder, release_1_3 under the build folder
[vars]
eco = "build/release_1_3"

[files]
synth = "$eco/synth/dbp_top.v"
def = "$eco/dbp_top/results/6_final.def"
gds = "$eco/dbp_top/results/6_final.gds"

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
hold = { scan_en = 0, "dbp_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so each tile's scan inputs come from the last top flop of its chain in place of the scan_in port, and they are read only with scan_en at 1"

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

# the base
# Only wires and vias may differ from release 1.2. The flag's flop joins the clock tree as one sink at a leaf buffer.
[frozen]
start = "build/dbp_top/results/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_port_core1_sdfh_0"]
reason = "the level_high flag's flop is the spare spare_port_core1_sdfh_0, whose clock pin leaves its cluster's tie for the clk tree's leaf net clknet_leaf_72_clk, so the tree gains that one sink"

# no cell added, removed, moved or resized, and only the nets that the change wires routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 39

# outline frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 90108.1
