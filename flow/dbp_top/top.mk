.PHONY: top synth-top floorplan-top place-top cts-top grt-top route-top final-top check-floorplan-top early-top \
    signoff-routed-top clean-top

# top
TOP_DIR = $(BUILD)/dbp_top
TOP_RESULTS = $(TOP_DIR)/results
TOP_STAMPS = $(TOP_DIR)/stamps
TOP_CONFIG = $(ROOT)/flow/dbp_top/config.mk
TOP_TARGETS = $(ROOT)/flow/dbp_top/targets.tcl
TOP_SIGNOFF = signoff/dbp_top.toml
TOP_SDC = $(ROOT)/constraints/dbp_top_func.sdc
TOP_RTL = $(ROOT)/rtl/dbp_pkg.sv $(ROOT)/rtl/dbp_clock_gate.sv $(ROOT)/rtl/dbp_sync.sv $(ROOT)/rtl/dbp_reset_sync.sv \
    $(ROOT)/rtl/dbp_buffer_ram.sv $(ROOT)/rtl/dbp_profile_ram.sv $(sort $(wildcard $(ROOT)/rtl/dbp_top_*.sv)) \
    $(ROOT)/rtl/dbp_top.sv
TILE_ABSTRACT = $(TILE_DIR)/abstract
TILE_GDS = $(TILE_RESULTS)/6_final.gds
TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_SDC=$(TOP_SDC) TILE_ABSTRACT=$(TILE_ABSTRACT) TILE_GDS=$(TILE_GDS) \
    RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_DIR)/logs REPORTS_DIR=$(TOP_DIR)/reports OBJECTS_DIR=$(TOP_DIR)/objects
TOP_FLOORPLAN_FILES = $(TOP_CONFIG) $(addprefix $(ROOT)/flow/dbp_top/,floorplan.tcl pins.tcl pin_shapes.tcl macros.tcl guides.tcl pdn.tcl open_bands.tcl spare_places.tcl) \
    $(SPARE_FILES)

# $(call top_run,SCRIPT,STAGE) runs one of the top's scripts on a stage of its flow
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(1) STAGE=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))_$(2)

# $(call top_timing,STAGE) writes the stage's timing at both corners to reports/STAGE_timing.txt
top_timing = $(call top_run,$(ROOT)/flow/common/stage_timing.tcl,$(1))

# synthesis with the tile and the memories as cells
# The tile enters as its slow timing view. The reset synchronizers need the flop with an asynchronous clear, which
# the tile's synthesis leaves out; the scan swap passes it by, so it stays off the chains.
TOP_SYNTH_LIBS := $(SYNTH_LIBS) $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib \
    $(TILE_ABSTRACT)/dbp_tile_slow.lib
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

# The tile's views and GDS are inputs of the top's stages, listed whether or not they exist yet, so that a clean build
# and the make that it calls later hash the same files and the top is built once.
$(TILE_ABSTRACT)/dbp_tile_slow.lib: $(TILE_ABSTRACT)/dbp_tile.lef ;

$(eval $(call content_hash,$(TOP_STAMPS)/synth.sha,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(wildcard $(ROOT)/tools/synth_dbp_top.tcl) $(TILE_ABSTRACT)/dbp_tile_slow.lib,TOP_SYNTH_LIBS TOP_DONT_USE SYNTH_EFFORT SYNTH_DEFINES))
$(eval $(call content_hash,$(TOP_STAMPS)/floorplan.sha,$(TOP_STAMPS)/synth.sha $(TOP_FLOORPLAN_FILES) $(ROOT)/flow/common/scan_swap.tcl $(TILE_ABSTRACT)/dbp_tile.lef $(TOP_FLOW_EXTRA),PNR_DONT_USE))
$(eval $(call content_hash,$(TOP_STAMPS)/place.sha,$(TOP_STAMPS)/floorplan.sha $(addprefix $(ROOT)/flow/dbp_top/,scan_stitch.tcl place_repair.tcl) $(TOP_PLACE_EXTRA),))
$(eval $(call content_hash,$(TOP_STAMPS)/cts.sha,$(TOP_STAMPS)/place.sha $(addprefix $(ROOT)/flow/dbp_top/,clock_tree.tcl memory_clocks.tcl) $(ROOT)/flow/common/tile_insertion.tcl $(ROOT)/flow/common/clock_tree.tcl $(ROOT)/flow/common/repair_timing.tcl $(ROOT)/tools/pnr.mk $(TOP_CTS_EXTRA),))
$(eval $(call content_hash,$(TOP_STAMPS)/route.sha,$(TOP_STAMPS)/cts.sha $(addprefix $(ROOT)/flow/dbp_top/,global_route.tcl route_repair.tcl) $(TOP_ROUTE_EXTRA),))
$(eval $(call content_hash,$(TOP_STAMPS)/eco.sha,$(TOP_STAMPS)/route.sha $(ROUTE_ECO_SCRIPT),))
$(eval $(call content_hash,$(TOP_STAMPS)/final.sha,$(TOP_STAMPS)/eco.sha $(ROOT)/flow/dbp_top/layer_rc.tcl $(TILE_GDS),))

synth-top: $(BUILD)/synth/dbp_top.v
$(BUILD)/synth/dbp_top.v: private SYNTH_LIBS := $(TOP_SYNTH_LIBS)
$(BUILD)/synth/dbp_top.v: private SYNTH_DONT_USE := $(TOP_DONT_USE)
$(BUILD)/synth/dbp_top.v: $(TOP_STAMPS)/synth.sha $(TILE_ABSTRACT)/dbp_tile.lef
	$(call synthesize,dbp_top,$(TOP_SDC),$(TOP_RTL))
	cat $(BUILD)/synth/dbp_top.flavours.txt

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(BUILD)/synth/dbp_top.v
	mkdir -p $(TOP_RESULTS)
	cp $(BUILD)/synth/dbp_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

place-top: $(TOP_DIR)/reports/3_place_timing.txt
$(TOP_RESULTS)/3_place.def: $(TOP_STAMPS)/place.sha $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place
	$(TOP_ORFS) 3_place.odb.def
	mv $(TOP_RESULTS)/3_place.odb.def $(TOP_RESULTS)/3_place.def

$(TOP_DIR)/reports/3_place_timing.txt: $(TOP_RESULTS)/3_place.def $(ROOT)/flow/common/stage_timing.tcl
	$(call top_timing,3_place)

cts-top: $(TOP_DIR)/reports/4_cts_timing.txt
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha $(TOP_RESULTS)/3_place.def
	$(TOP_ORFS) do-cts

$(TOP_DIR)/reports/4_cts_timing.txt: $(TOP_RESULTS)/4_cts.odb $(ROOT)/flow/common/stage_timing.tcl
	$(call top_timing,4_cts)

# global routing alone, to judge overflow and timing before the detailed router
grt-top: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/route.sha $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

# The routed top is timed once it is finished, since extraction refuses a layout with router markers.
# detailed routing, then the ECO on the routed database ahead of fill
route-top: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_2_detail.odb: $(TOP_STAMPS)/route.sha $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco.sha $(TOP_RESULTS)/5_2_detail.odb
	$(call route_eco,$(TOP_ORFS),$(TOP_RESULTS))

final-top: $(TOP_DIR)/reports/6_final_timing.txt
$(TOP_RESULTS)/6_final.def: $(TOP_STAMPS)/final.sha $(TOP_RESULTS)/5_route.odb $(TILE_GDS)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

$(TOP_DIR)/reports/6_final_timing.txt: $(TOP_RESULTS)/6_final.def $(ROOT)/flow/common/stage_timing.tcl
	$(call top_timing,6_final)

check-floorplan-top: $(TOP_RESULTS)/3_place.def
	env TILE_ABSTRACT=$(TILE_ABSTRACT) $(ROOT)/scripts/check_floorplan $(TOP_RESULTS)/3_place.def $(TOP_CONFIG) $(TOP_TARGETS)

# sign-off's layout, constraint and slack checks on the routed top
signoff-routed-top: $(TOP_RESULTS)/6_final.def
	cd $(ROOT) && signoff run $(TOP_SIGNOFF) --only placement,macros,grid,routing,sdc,constrained,slack \
	    -j $(NUM_THREADS) --out $(BUILD)/signoff/route_top

early-top: $(TOP_RESULTS)/3_place.def
	cd $(ROOT) && signoff run $(TOP_SIGNOFF) --early $(TOP_RESULTS)/3_place.def --out $(BUILD)/signoff/early_top

top: final-top

clean-top:
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/objects $(TOP_DIR)/stamps $(BUILD)/synth/dbp_top.*
