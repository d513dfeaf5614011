TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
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
# The outline was fixed from the first placed tile at 66% utilization, scan flops and taps included.
export DIE_AREA = 0 0 74.034 97.74
export CORE_AREA = 1.08 1.08 72.954 96.66
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export LINK_PIN_START = 2.0
export LINK_PIN_LENGTH = 0.24
export SOUTH_PIN_CORNER = 4.0
export SOUTH_PIN_LENGTH = 0.24
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export M6_BANDS = 9
export EDGE_CUT_KEEPOUT = 0.15
export SCAN_ENABLE_PORT = scan_en
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# spare cells on a grid over the core, placed after the power grid
# Fields of about 20 um put every register within about 15 um of a cluster.
export SPARE_PLACES_TCL = $(TILE_FLOW)/spare_places.tcl
export SPARE_GRID = 20
export SPARE_PORT_REACH = 12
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

# The routed port paths of the neighbour links came out 4 to 10 ps under the placed estimate once the spares took
# their sites, more than the routed ECO could win back. The repairs before routing keep 8 ps of setup in hand.
export SETUP_SLACK_MARGIN = 8
export HOLD_CELLS = */HB*

# ECO on the routed tile
# The receive registers' pin paths carry hold buffers and miss setup by a few ps once routed. The margins cover the
# difference between the flow's extraction and sign-off's (1.5 ps on setup) and the hold that the tile loses in
# flat timing at the top.
export ECO_SETUP_MARGIN = 6
export ECO_HOLD_MARGIN = 6

# threshold recovery after the ECO
# Cells that keep more than the ECO's margins and a cushion of slack go to a slower threshold, in batches of a few
# hundred, so that the tile draws less power at the same margins.
export RECOVERY_SETUP_MARGIN = 6
export RECOVERY_HOLD_MARGIN = 6
export RECOVERY_SLACK_CUSHION = 4
export RECOVERY_BATCH = 300
export RECOVERY_KEEP_PORTS = enable profile*

include $(TILE_FLOW)/../../tools/pnr.mk
