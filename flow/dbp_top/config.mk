TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON = $(abspath $(TOP_FLOW)/../common)

export DESIGN_NAME = dbp_top
export DESIGN_NICKNAME = dbp_top
export PLATFORM = asap7

# netlist and libraries
# The netlist mixes three thresholds, so every flavour's views are loaded. The memories have one typical view,
# which serves both corners, and the tiles come as the abstract of their own run.
export TILE_ABSTRACT ?= $(abspath $(TOP_FLOW)/../../build/dbp_tile/abstract)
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
# Two rows of four tiles face a spine of 42.24 um, the height of a buffer slice with a strip of 4.32 um above and
# below it for the feeder registers. Channels of 11.52 um between tiles keep under the limit of 12, the west and
# east margins hold the port register columns and the links that turn across the spine, and the south margin of
# 4.32 um the buffers of the south pins. The margins are 19.968 um: at 14.976 the 260 links and the port columns
# overfilled the vertical layers beside the tile corners in global routing. The outline follows from the tile's
# abstract, about 3:2, and the core keeps 0.54 um off the die edge, so that only the top straps are pins.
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
# The scan swap rebuilds the flops, after which the constraints are read again. Macros, regions and the pins'
# sides follow the data flow, and the grid is built with covers over the tiles' M6 that are taken off after it.
# The macro placer gets no halo, since its soft blockages would keep the feeder registers out of the spine.
# The stages of the two-flop synchronizers and the reset synchronizers stay plain flops, off the chains. Sign-off
# searches crossings in every mode with its case analysis, and in shift a scanned stage would take the chain's data
# in place of the stage before it, or feed the chain beside the stage after it, which breaks the synchronizer.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl

# pins
# Every signal pin stands where release 1.1's pin placer put it, at the edges and in the order that the data flow
# gives (samples in on the west at the spine, each result mirrored on the east, the rest at the south centre), so
# that integration keeps its pins from one release to the next. pins.tcl gives each the shape that
# pin_shapes.tcl lists, fixed, and the pin placer is skipped. scripts/pin_table wrote the list from that layout.
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export PIN_SHAPES = $(TOP_FLOW)/pin_shapes.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_PLAIN_REGISTERS = *_sync.first_q* *_sync.second_q* u_core_reset.* u_cfg_reset.*
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MEMORY_PIN_CHANNEL = 5.184
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/guides.tcl
export BUS_LAYERS = M4-M7
export PORT_REGISTER_REACH = 16
export FEEDER_STRIP = 4.32
export BROADCAST_REACH = 20
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/open_bands.tcl

# spare cells beside the top's own logic, placed after the grid
export SPARE_PLACES_TCL = $(TOP_FLOW)/spare_places.tcl
include $(FLOW_COMMON)/spares.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Nets from the tiles' result pins run up to 200 um to the output registers, and two of them broke the slew limit
# once routed. Design repair at placement keeps a fifth of each slew limit in hand.
export SLEW_MARGIN = 20

# clock tree
# One tree from the clk port. The tiles' clock pins are sinks with the insertion of their view, and the memories'
# clock gates hang on the register tree in place of leaf buffers. The skew limit leaves room in the top's share of
# 50 ps: with the spares in place a limit of 40 ps left the top's registers 56 ps apart in the flow's timing and
# 51.8 ps in flat timing, and 30 ps leaves them 29.4 ps apart.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export MEMORY_CLOCK_PINS = fakeregfile_128x64/wclk fakeregfile_128x64/rclk fakeram7_128x64/clk
export MEMORY_CLOCK_GATE = ICGx5_ASAP7_75t_L
export MEMORY_CLOCK_DRIVER = BUFx6f_ASAP7_75t_R
export MEMORY_GATES_PER_NET = 2
export CTS_MAX_SKEW = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/memory_clocks.tcl
export TILE_CLOCK_LEAD = 12
export TILE_CLOCK_DELAY_CELL = BUFx6f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 8

# routing
# The design repair that the flow runs on global routes buffers nets that run over the tiles against crosstalk,
# which no limit asks for: it put 30,000 buffers into the spine and left global routing congested. It is skipped,
# and route_repair.tcl repairs setup and hold alone on the global routes.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export TOP_LAYER_ADJUSTMENT = 0.20
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl

# ECO on the routed top
# The router's repair takes setup and hold alone. Its design repair took over 1,000 nets over the tiles for long
# wires that no limit names, and each round's new buffers left router markers and were undone. The pins still over
# the slew limit get one buffer each.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
export ECO_DESIGN_REPAIR = 0
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R

# final report and GDS
# The memories have no layout of their own, so the merge lets their cells stay empty.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
export TILE_GDS ?= $(abspath $(TOP_FLOW)/../../build/dbp_tile/results/6_final.gds)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

include $(TOP_FLOW)/../../tools/pnr.mk
