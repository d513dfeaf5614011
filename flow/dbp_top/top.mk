.PHONY: top synth-top floorplan-top place-top clean-top

# top
TOP_DIR = $(BUILD)/dbp_top
TOP_RESULTS = $(TOP_DIR)/results
TOP_STAMPS = $(TOP_DIR)/stamps
TOP_CONFIG = $(ROOT)/flow/dbp_top/config.mk
TOP_SDC = $(ROOT)/constraints/dbp_top_func.sdc
TOP_RTL = $(ROOT)/rtl/dbp_pkg.sv $(ROOT)/rtl/dbp_clock_gate.sv $(ROOT)/rtl/dbp_sync.sv $(ROOT)/rtl/dbp_reset_sync.sv \
    $(ROOT)/rtl/dbp_buffer_ram.sv $(ROOT)/rtl/dbp_profile_ram.sv $(sort $(wildcard $(ROOT)/rtl/dbp_top_*.sv)) \
    $(ROOT)/rtl/dbp_top.sv
TILE_ABSTRACT = $(TILE_DIR)/abstract
TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_SDC=$(TOP_SDC) TILE_ABSTRACT=$(TILE_ABSTRACT) \
    RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_DIR)/logs REPORTS_DIR=$(TOP_DIR)/reports OBJECTS_DIR=$(TOP_DIR)/objects
TOP_FLOORPLAN_FILES = $(TOP_CONFIG) $(addprefix $(ROOT)/flow/dbp_top/,floorplan.tcl pins.tcl macros.tcl guides.tcl pdn.tcl open_bands.tcl)

# $(call top_run,SCRIPT,STAGE) runs one of the top's scripts on a stage of its flow
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(1) STAGE=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))_$(2)

# synthesis with the tile and the memories as cells
# The tile enters as its slow timing view. The reset synchronizers need the flop with an asynchronous clear, which
# the tile's synthesis leaves out; the scan swap passes it by, so it stays off the chains.
TOP_SYNTH_LIBS := $(SYNTH_LIBS) $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib \
    $(TILE_ABSTRACT)/dbp_tile_slow.lib
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

$(eval $(call content_hash,$(TOP_STAMPS)/synth.sha,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(wildcard $(ROOT)/tools/synth_dbp_top.tcl) $(wildcard $(TILE_ABSTRACT)/dbp_tile_slow.lib),TOP_SYNTH_LIBS TOP_DONT_USE SYNTH_EFFORT))
$(eval $(call content_hash,$(TOP_STAMPS)/floorplan.sha,$(TOP_STAMPS)/synth.sha $(TOP_FLOORPLAN_FILES) $(ROOT)/flow/common/scan_swap.tcl $(wildcard $(TILE_ABSTRACT)/dbp_tile.lef),))
$(eval $(call content_hash,$(TOP_STAMPS)/place.sha,$(TOP_STAMPS)/floorplan.sha $(ROOT)/flow/dbp_top/place_repair.tcl,))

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

$(TOP_DIR)/reports/3_place_timing.txt: $(TOP_RESULTS)/3_place.def $(ROOT)/flow/dbp_top/placed_timing.tcl
	$(call top_run,$(ROOT)/flow/dbp_top/placed_timing.tcl,3_place)

top: place-top

clean-top:
	rm -rf $(TOP_DIR) $(BUILD)/synth/dbp_top.*
