ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-steps tile synth-tile floorplan-tile place-tile cts-tile route-tile final-tile abstract-tile check-floorplan early-tile \
    check-route-tile clean-tile FORCE
all: tile top

# flow part of the checks on every landing
# Each level runs at full size as far as it goes: the tile through its abstract, then the top on that abstract. The
# floorplan check and the early sign-off judge each placed level, and the route check each routed one. A failed
# step stops only what depends on it, so that one run shows every failure, and make ci fails if any step failed.
ci:
	$(MAKE) --no-print-directory -k ci-steps

ci-steps: check-model function-top function-tile abstract-tile check-floorplan early-tile check-route-tile check-floorplan-top early-top place-top cts-top route-top \
    check-route-top top check-final-top

include $(ROOT)/tools/tools.mk

# model and bench
# The model is checked against hand-worked values, and the case files against a fresh run of their generator. The
# bench runs at both levels under sign-off, with the mutants.
.PHONY: check-model function-top function-tile
check-model:
	cd $(ROOT) && python3 tests/test_model.py
	cd $(ROOT) && python3 model/gen_cases.py --check

function-top:
	cd $(ROOT) && signoff run signoff/dbp_top.toml --only lock,design,bench,mutants -j $(NUM_THREADS) --out $(BUILD)/signoff/function_top

function-tile:
	cd $(ROOT) && signoff run signoff/dbp_tile.toml --only lock,design,bench,mutants -j $(NUM_THREADS) --out $(BUILD)/signoff/function_tile

# content hashes
# $(call content_hash,STAMP,FILES,VARIABLES) writes the stamp only when the files' content or the variables' values
# change, so a stage that depends on it reruns only then.
define content_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -c1-64; $(foreach v,$(3),printf '%s=%s\n' '$(v)' '$$($(v))';) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

# tile
TILE_DIR = $(BUILD)/dbp_tile
TILE_RESULTS = $(TILE_DIR)/results
TILE_STAMPS = $(TILE_DIR)/stamps
TILE_CONFIG = $(ROOT)/flow/dbp_tile/config.mk
TILE_SDC = $(ROOT)/constraints/dbp_tile_func.sdc
TILE_RTL = $(ROOT)/rtl/dbp_pkg.sv $(ROOT)/rtl/dbp_clock_gate.sv $(sort $(wildcard $(ROOT)/rtl/dbp_tile_*.sv)) \
    $(ROOT)/rtl/dbp_tile.sv
TILE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_SDC=$(TILE_SDC) \
    RESULTS_DIR=$(TILE_RESULTS) LOG_DIR=$(TILE_DIR)/logs REPORTS_DIR=$(TILE_DIR)/reports OBJECTS_DIR=$(TILE_DIR)/objects
tile_run = $(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/$(1) RUN_LOG_NAME_STEM=$(2) $(3)

$(eval $(call content_hash,$(TILE_STAMPS)/synth.sha,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(wildcard $(ROOT)/tools/synth_dbp_tile.tcl),SYNTH_LIBS SYNTH_DONT_USE SYNTH_EFFORT))
$(eval $(call content_hash,$(TILE_STAMPS)/floorplan.sha,$(TILE_STAMPS)/synth.sha $(TILE_CONFIG) $(wildcard $(ROOT)/flow/dbp_tile/*.tcl) $(ROOT)/flow/common/scan_swap.tcl,PNR_DONT_USE))
$(eval $(call content_hash,$(TILE_STAMPS)/place.sha,$(TILE_STAMPS)/floorplan.sha $(ROOT)/flow/common/scan_stitch.tcl $(ROOT)/flow/common/placed_timing.tcl,))
$(eval $(call content_hash,$(TILE_STAMPS)/cts.sha,$(TILE_STAMPS)/place.sha $(ROOT)/flow/common/clock_tree.tcl $(ROOT)/flow/common/repair_timing.tcl $(ROOT)/tools/pnr.mk,))
$(eval $(call content_hash,$(TILE_STAMPS)/route.sha,$(TILE_STAMPS)/cts.sha,))
$(eval $(call content_hash,$(TILE_STAMPS)/final.sha,$(TILE_STAMPS)/route.sha,))
$(eval $(call content_hash,$(TILE_STAMPS)/abstract.sha,$(TILE_STAMPS)/final.sha $(ROOT)/flow/common/abstract.tcl,))

synth-tile: $(BUILD)/synth/dbp_tile.v
$(BUILD)/synth/dbp_tile.v: $(TILE_STAMPS)/synth.sha
	$(call synthesize,dbp_tile,$(TILE_SDC),$(TILE_RTL))
	cat $(BUILD)/synth/dbp_tile.flavours.txt

floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha $(BUILD)/synth/dbp_tile.v
	mkdir -p $(TILE_RESULTS)
	cp $(BUILD)/synth/dbp_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan

place-tile: $(TILE_RESULTS)/3_place.def
$(TILE_RESULTS)/3_place.def: $(TILE_STAMPS)/place.sha $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) do-place
	$(TILE_ORFS) 3_place.odb.def
	mv $(TILE_RESULTS)/3_place.odb.def $(TILE_RESULTS)/3_place.def
	$(call tile_run,placed_timing.tcl,3_placed_timing,STAGE=3_place)

cts-tile: $(TILE_RESULTS)/4_cts.odb
$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sha $(TILE_RESULTS)/3_place.def
	$(TILE_ORFS) do-cts

route-tile: $(TILE_RESULTS)/5_route.odb
$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route.sha $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) do-route

final-tile: $(TILE_RESULTS)/6_final.def
$(TILE_RESULTS)/6_final.def: $(TILE_STAMPS)/final.sha $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds

abstract-tile: $(TILE_DIR)/abstract/dbp_tile.lef
$(TILE_DIR)/abstract/dbp_tile.lef: $(TILE_STAMPS)/abstract.sha $(TILE_RESULTS)/6_final.def
	mkdir -p $(TILE_DIR)/abstract
	grep -v '^set_driving_cell' $(TILE_SDC) > $(TILE_DIR)/abstract/dbp_tile.sdc
	$(call tile_run,abstract.tcl,7_abstract_lef,STAGE=6_final VIEW=lef ABSTRACT_DIR=$(TILE_DIR)/abstract)
	$(foreach corner,slow fast typical,$(call tile_run,abstract.tcl,7_abstract_$(corner),STAGE=6_final VIEW=$(corner) ABSTRACT_DIR=$(TILE_DIR)/abstract) &&) true

# the tile's GDS comes with its final stage
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.def ;

# timing of the finished tile at both corners, and the check of its routing and slack
$(TILE_DIR)/reports/6_final_timing.txt: $(TILE_RESULTS)/6_final.def $(ROOT)/flow/common/stage_timing.tcl
	$(call tile_run,stage_timing.tcl,stage_timing_6_final,STAGE=6_final)

check-route-tile: $(TILE_DIR)/reports/6_final_timing.txt
	$(ROOT)/scripts/check_route dbp_tile $(TILE_DIR)/reports $(TILE_DIR)/reports/6_final_timing.txt

tile: abstract-tile

check-floorplan: $(TILE_RESULTS)/3_place.def
	$(ROOT)/scripts/check_floorplan $(TILE_RESULTS)/3_place.def $(TILE_CONFIG) $(ROOT)/flow/dbp_tile/targets.tcl

early-tile: $(TILE_RESULTS)/3_place.def
	cd $(ROOT) && signoff run signoff/dbp_tile.toml --early $(TILE_RESULTS)/3_place.def --out $(BUILD)/signoff/early_tile

clean-tile:
	rm -rf $(TILE_DIR) $(BUILD)/synth/dbp_tile.*

-include flow/dbp_top/top.mk

# pictures for the README and the run records, from the placed and the routed top
.PHONY: pictures
ASAP7_CELL_LEFS = $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef \
    $(ASAP7_LEF_DIR)/fakeram7_128x64.lef
pictures: $(TOP_RESULTS)/3_place.def $(TOP_RESULTS)/6_final.def
	mkdir -p $(ROOT)/runs/pictures
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(TOP_RESULTS)/3_place.def $(ROOT)/runs/pictures/top_placed.png \
	    $(TILE_ABSTRACT)/dbp_tile.lef $(ASAP7_CELL_LEFS)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(TOP_RESULTS)/6_final.def $(ROOT)/runs/pictures/top_routed.png \
	    $(TILE_ABSTRACT)/dbp_tile.lef $(ASAP7_CELL_LEFS)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(TILE_RESULTS)/6_final.def $(ROOT)/runs/pictures/tile_routed.png \
	    $(ASAP7_CELL_LEFS)

# scan shift and four-state runs
# Both simulate the routed netlists of the last layout run, and the four-state run the top's RTL as well.
.PHONY: scan-shift four-state
scan-shift:
	BUILD=$(BUILD) NUM_THREADS=4 $(ROOT)/tools/scan_shift.sh all

four-state:
	BUILD=$(BUILD) NUM_THREADS=4 $(ROOT)/tools/four_state.sh all
