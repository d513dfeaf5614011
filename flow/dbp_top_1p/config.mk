TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON = $(abspath $(TOP_FLOW)/../common)
export TWO_POSITION_FLOW = $(abspath $(TOP_FLOW)/../dbp_top)

export DESIGN_NAME = dbp_top
export DESIGN_NICKNAME = dbp_top
export PLATFORM = asap7

# netlist and libraries
# The one-position top is laid out from its own synthesis on the one-position tile's abstract. The memories have one
# typical view, which serves both corners.
export TILE_ABSTRACT ?= $(abspath $(TOP_FLOW)/../../build/one_position/dbp_tile/abstract)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_ABSTRACT)/dbp_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_ABSTRACT)/dbp_tile_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
    $(TILE_ABSTRACT)/dbp_tile.lef
export SDC_FILE = $(FLOW_SDC)
export SCAN_EN_FREE = 1

# outline
# The two-position top's outline rule on the narrower tile: two rows of four tiles around a spine of 42.24 um (a
# buffer slice and a feeder strip of 4.32 um above and below it), channels of 11.52 um, and margins of 19.968 um
# west and east for the port register columns, the 260 links that turn across the spine and their repeaters.
TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TILE_ABSTRACT)/dbp_tile.lef 2>/dev/null)
export TILE_WIDTH = $(word 1,$(TILE_SIZE))
export TILE_HEIGHT = $(word 2,$(TILE_SIZE))
export SPINE_HEIGHT = 42.24
export CHANNEL_WIDTH = 11.52
export SIDE_MARGIN = 19.968
export SOUTH_MARGIN = 4.32
export NORTH_MARGIN = 1.08
export CORE_MARGIN = 0.54
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 2 * $(SIDE_MARGIN) + 4 * $(TILE_WIDTH) + 3 * $(CHANNEL_WIDTH) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(SOUTH_MARGIN) + 2 * $(TILE_HEIGHT) + $(SPINE_HEIGHT) + $(NORTH_MARGIN) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
    $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN) }')

# floorplan
# The scan swap, the regions of the port, feeder and broadcast registers, the bus layers, the grid, the scan stitch,
# the clock tree and the pin faces for the router are the two-position top's scripts, some behind a step of the
# derivative's own. The synchronizer stages stay plain flops, off the chains, as there.
export POST_FLOORPLAN_TCL = $(TWO_POSITION_FLOW)/floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_PLAIN_REGISTERS = *_sync.first_q* *_sync.second_q* u_core_reset.* u_cfg_reset.*

# pins
# The pins follow the data flow (pins.tcl): each sample input faces the buffer slice pin that it is written to, each
# result faces the output column in the order of the tiles' result pins, and the rest stand at the south centre.
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export PORT_PIN_LAYER = M4
export SAMPLE_PIN_PITCH = 0.096
export SOUTH_PIN_LAYER = M5
export SOUTH_PIN_REACH = 24

# macros
# Buffer slice c holds the samples of tiles c and 7-c, so it stands in spine column c between them (macros.tcl).
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export SLICE_ORIENTATION = MX
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MEMORY_PIN_CHANNEL = 5.184
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export BUS_LAYERS = M4-M7
export FEEDER_STRIP = 4.32
export BROADCAST_REACH = 20

# The port register columns keep to the spine's height, so that the repeaters beside the tiles' link pins, which
# start 2 um from the spine, stand outside their regions, and leave a strip at the die edge to the port buffers.
export PORT_REGISTER_REACH = 0
export PORT_BUFFER_STRIP = 2.16

# repeaters on the links across the spine, placed and fixed beside the receiving pins after the taps
export POST_TAPCELL_TCL = $(TOP_FLOW)/link_repeaters.tcl
export LINK_REPEATER = BUFx2_ASAP7_75t_R

# grid
# The two-position top's grid, with the M7 straps stopped a band short of the tiles' spine edges (pdn.tcl), so that
# every spine pin can be reached from M7 above it.
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bands.tcl
export SPINE_PIN_BAND = 1.08

# spare cells beside the top's own logic, placed after the grid
export SPARE_PLACES_TCL = $(TOP_FLOW)/spare_places.tcl
include $(FLOW_COMMON)/spares.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TWO_POSITION_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TWO_POSITION_FLOW)/place_repair.tcl
export SLEW_MARGIN = 20

# clock tree
# One tree from the clk port, as the two-position top's, with the tiles' clock pins as sinks and the memories' clock
# gates on the register tree.
export PRE_CTS_TCL = $(TWO_POSITION_FLOW)/clock_tree.tcl
export MEMORY_CLOCK_PINS = fakeregfile_128x64/wclk fakeregfile_128x64/rclk fakeram7_128x64/clk
export MEMORY_CLOCK_GATE = ICGx5_ASAP7_75t_L
export MEMORY_CLOCK_DRIVER = BUFx6f_ASAP7_75t_R
export MEMORY_GATES_PER_NET = 2
export CTS_MAX_SKEW = 30
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_CLOCK_LEAD = 12
export TILE_CLOCK_DELAY_CELL = BUFx6f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 8

# Hold on the sample inputs is left to the routed ECO, which times it against the routed clock; the repairs of the
# tree and of global routing leave those paths alone (sample_paths.tcl).
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TWO_POSITION_FLOW)/global_route.tcl
export TOP_LAYER_ADJUSTMENT = 0.20
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl

# ECO on the routed top
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
export ECO_DESIGN_REPAIR = 0
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(TWO_POSITION_FLOW)/layer_rc.tcl
export TILE_GDS ?= $(abspath $(TOP_FLOW)/../../build/one_position/dbp_tile/results/6_final.gds)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

include $(TOP_FLOW)/../../tools/pnr.mk
