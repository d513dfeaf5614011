TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BASE_TILE_FLOW = $(abspath $(TILE_FLOW)/../dbp_tile)
export FLOW_COMMON = $(abspath $(TILE_FLOW)/../common)

export DESIGN_NAME = dbp_tile
export DESIGN_NICKNAME = dbp_tile
export PLATFORM = asap7

# netlist and libraries
# The netlist comes from the project's synthesis and mixes three thresholds, so every flavour's views are loaded.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export SDC_FILE = $(FLOW_SDC)
export SCAN_EN_FREE = 1

# floorplan
# The tile at one position is reshaped, not only narrowed, so that the block's die stays near 3:2. The outline was
# fixed from the first placed tile at 66% utilization, scan flops, taps, spares and port buffers included. The width
# is a multiple of 0.432 um (8 sites, 9 M5 tracks) and the height of 2.16 um (8 rows, 45 M4 tracks), so that the
# edges fall on the site, row and pin track grids in both orientations of the top.
export DIE_AREA = 0 0 58.752 77.76
export CORE_AREA = 1.08 1.08 57.672 76.68
export FOOTPRINT_TCL = $(BASE_TILE_FLOW)/pins.tcl
export LINK_PIN_START = 2.0
export LINK_PIN_LENGTH = 0.24
export SOUTH_PIN_CORNER = 4.0
export SOUTH_PIN_LENGTH = 0.24
export POST_FLOORPLAN_TCL = $(BASE_TILE_FLOW)/floorplan.tcl
export M6_BANDS = 9
export EDGE_CUT_KEEPOUT = 0.15
export SCAN_ENABLE_PORT = scan_en
export PDN_TCL = $(BASE_TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# spare cells on a grid over the core, then the link port buffers beside their pins, both after the power grid
# Each link input drives a receive register by its pin and a send register at the far edge, about 13 fF of wire.
# Padding hold at FF costs about 2.3 ps of setup at SS for each ps there. Behind BUFx2 RVT the setup slack plus 2.3
# times the hold slack of the receive paths came to 27 ps, under the 30 ps that the margins before routing take
# (12 ps of setup, 8 ps of hold), and the routed tile missed hold at FF by 9.5 ps. BUFx4 LVT leaves 44 ps.
export SPARE_PLACES_TCL = $(BASE_TILE_FLOW)/spare_places.tcl
export SPARE_GRID = 20
export SPARE_PORT_REACH = 12
export POST_PDN_TCL = $(TILE_FLOW)/link_buffers.tcl
export LINK_BUFFER_PORTS = west_sample_in east_sample_in west_power_in east_power_in
export LINK_BUFFER_CELL = BUFx4_ASAP7_75t_L
include $(FLOW_COMMON)/spares.mk

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = 2
export SCAN_BAND = 1.35

# clock tree
export PRE_CTS_TCL = $(FLOW_COMMON)/clock_tree.tcl
export CTS_MAX_SKEW = 55
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/repair_timing.tcl
export HOLD_SLACK_MARGIN = 8
export HOLD_CELLS = */HB*

# The repairs before routing keep as much setup in hand as the routed ECO aims for, since the routed port paths come
# out several ps under the placed estimate.
export SETUP_SLACK_MARGIN = 12

# ECO on the routed tile
# The setup margin covers the flow timer's joint-input term, which sign-off's timer does not count, and the
# difference between the flow's extraction and sign-off's. The hold margin covers the hold that the tile loses in
# flat timing at the top.
export ECO_SETUP_MARGIN = 12
export ECO_HOLD_MARGIN = 6

# threshold recovery after the ECO
# Cells that keep more than the ECO's margins and a cushion of slack go to a slower threshold, in batches of a few
# hundred, so that the tile draws less power at the same margins.
export RECOVERY_SETUP_MARGIN = 12
export RECOVERY_HOLD_MARGIN = 6
export RECOVERY_SLACK_CUSHION = 4
export RECOVERY_BATCH = 300

# The cells behind the link inputs keep their threshold too: the port buffers are dont_touch, and their paths set the
# tile's slack.
export RECOVERY_KEEP_PORTS = enable profile* west_sample_in* east_sample_in* west_power_in* east_power_in*

include $(TILE_FLOW)/../../tools/pnr.mk
