ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-steps tile synth-tile floorplan-tile place-tile cts-tile route-tile final-tile abstract-tile check-floorplan early-tile \
    signoff-routed-tile clean-tile FORCE
all: tile top

# flow part of the checks on every landing
# Each level runs at full size as far as it goes: the tile through its abstract, then the top on that abstract. The
# floorplan check and the early sign-off judge each placed level, the sign-off command's layout and slack checks
# each routed one, and the equivalence proof each level's final netlist. The threshold shares close the run, and then
# release 1.3's change is built on the routed top and judged: its bench, mutants and coverage on the patched sources,
# and its logic, frozen and layout checks. A failed step stops only what depends on it, so that one run shows every
# failure, and make ci fails if any step failed.
# The one-position derivative's steps (ci-steps-1p) run beside these, each side into a log of its own, printed when
# both have ended. The derivative's layouts were made at 8 threads, and a flow repeats exactly only at a fixed thread
# count, so both sides keep 8 and share the machine's cores.
CI_THREADS_1P ?= 8
ci:
	@mkdir -p $(BUILD)
	@status=0; \
	$(MAKE) --no-print-directory -k ci-steps > $(BUILD)/ci_two_position.log 2>&1 & two=$$!; \
	$(MAKE) --no-print-directory -k ci-steps-1p NUM_THREADS=$(CI_THREADS_1P) > $(BUILD)/ci_one_position.log 2>&1 & one=$$!; \
	wait $$two || { status=1; echo "FAIL two-position steps"; }; \
	wait $$one || { status=1; echo "FAIL one-position steps"; }; \
	echo "two-position block"; cat $(BUILD)/ci_two_position.log; \
	echo "one-position derivative"; cat $(BUILD)/ci_one_position.log; \
	exit $$status

ci-steps: check-model flush-test function-top function-tile abstract-tile check-floorplan early-tile signoff-routed-tile \
    equivalence-tile check-floorplan-top early-top place-top cts-top route-top top signoff-routed-top equivalence-top \
    check-cells check-spares eco-function eco-routed

include $(ROOT)/tools/tools.mk

# model and bench
# The model is checked against hand-worked values, and the case files against a fresh run of their generator. The
# bench runs at both levels under sign-off, with the mutants.
.PHONY: check-model function-top function-tile
check-model:
	cd $(ROOT) && python3 tests/test_model.py
	cd $(ROOT) && python3 model/gen_cases.py --check

function-top:
	cd $(ROOT) && signoff run signoff/dbp_top.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out $(BUILD)/signoff/function_top

function-tile:
	cd $(ROOT) && signoff run signoff/dbp_tile.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out $(BUILD)/signoff/function_tile

# content hashes
# $(call content_hash,STAMP,FILES,VARIABLES) writes the stamp only when the files' content or the variables' values
# change, so a stage that depends on it reruns only then.
define content_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -c1-64; $(foreach v,$(3),printf '%s=%s\n' '$(v)' '$$($(v))';) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

# $(call route_eco,ORFS_MAKE,RESULTS_DIR,STEPS) runs the ECO on 5_2_detail.odb into 5_2_route.odb, then the level's
# own steps on that database, then fill
define route_eco
	rm -f $(2)/5_2_route.odb
	$(1) run RUN_SCRIPT=$(ROUTE_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco
	test -s $(2)/5_2_route.odb
	$(3)
	$(1) do-5_3_fillcell do-5_route do-5_route.sdc
endef

# spare insertion, at both levels
SPARE_FILES = $(ROOT)/flow/common/spare_cells.tcl $(ROOT)/flow/common/spares.mk

# tile
TILE_DIR = $(BUILD)/dbp_tile
TILE_RESULTS = $(TILE_DIR)/results
TILE_STAMPS = $(TILE_DIR)/stamps
TILE_CONFIG = $(ROOT)/flow/dbp_tile/config.mk
TILE_TARGETS = $(ROOT)/flow/dbp_tile/targets.tcl
TILE_SIGNOFF = signoff/dbp_tile.toml
TILE_SDC = $(ROOT)/constraints/dbp_tile_func.sdc
TILE_RTL = $(ROOT)/rtl/dbp_pkg.sv $(ROOT)/rtl/dbp_clock_gate.sv $(sort $(wildcard $(ROOT)/rtl/dbp_tile_*.sv)) \
    $(ROOT)/rtl/dbp_tile.sv
TILE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_SDC=$(TILE_SDC) \
    RESULTS_DIR=$(TILE_RESULTS) LOG_DIR=$(TILE_DIR)/logs REPORTS_DIR=$(TILE_DIR)/reports OBJECTS_DIR=$(TILE_DIR)/objects
tile_run = $(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/$(1) RUN_LOG_NAME_STEM=$(2) $(3)

$(eval $(call content_hash,$(TILE_STAMPS)/synth.sha,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(wildcard $(ROOT)/tools/synth_dbp_tile.tcl),SYNTH_LIBS SYNTH_DONT_USE SYNTH_EFFORT SYNTH_DEFINES))
$(eval $(call content_hash,$(TILE_STAMPS)/floorplan.sha,$(TILE_STAMPS)/synth.sha $(TILE_CONFIG) $(wildcard $(ROOT)/flow/dbp_tile/*.tcl) $(ROOT)/flow/common/scan_swap.tcl $(SPARE_FILES) $(TILE_FLOW_EXTRA),PNR_DONT_USE))
$(eval $(call content_hash,$(TILE_STAMPS)/place.sha,$(TILE_STAMPS)/floorplan.sha $(ROOT)/flow/common/scan_stitch.tcl $(ROOT)/flow/common/placed_timing.tcl,))
$(eval $(call content_hash,$(TILE_STAMPS)/cts.sha,$(TILE_STAMPS)/place.sha $(ROOT)/flow/common/clock_tree.tcl $(ROOT)/flow/common/repair_timing.tcl $(ROOT)/tools/pnr.mk,))
$(eval $(call content_hash,$(TILE_STAMPS)/route.sha,$(TILE_STAMPS)/cts.sha,))
$(eval $(call content_hash,$(TILE_STAMPS)/eco.sha,$(TILE_STAMPS)/route.sha $(ROUTE_ECO_SCRIPT) $(ROOT)/flow/common/threshold_recovery.tcl,))
$(eval $(call content_hash,$(TILE_STAMPS)/final.sha,$(TILE_STAMPS)/eco.sha,))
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

# detailed routing, then the ECO on the routed database ahead of fill
route-tile: $(TILE_RESULTS)/5_route.odb
$(TILE_RESULTS)/5_2_detail.odb: $(TILE_STAMPS)/route.sha $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) do-5_1_grt do-5_2_route
	mv $(TILE_RESULTS)/5_2_route.odb $@

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/eco.sha $(TILE_RESULTS)/5_2_detail.odb
	$(call route_eco,$(TILE_ORFS),$(TILE_RESULTS),$(call tile_run,threshold_recovery.tcl,5_2_recovery,))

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

# timing of the finished tile at both corners
$(TILE_DIR)/reports/6_final_timing.txt: $(TILE_RESULTS)/6_final.def $(ROOT)/flow/common/stage_timing.tcl
	$(call tile_run,stage_timing.tcl,stage_timing_6_final,STAGE=6_final)

# sign-off's layout and slack checks on the routed tile
# Its constraints and endpoints are left to the early run on the placed tile and to make signoff, because its SDC
# names only ports and clocks, which the layout keeps, and their audit would nearly double this run.
signoff-routed-tile: $(TILE_RESULTS)/6_final.def
	cd $(ROOT) && signoff run $(TILE_SIGNOFF) --only placement,grid,routing,slack -j $(NUM_THREADS) \
	    --out $(BUILD)/signoff/route_tile

tile: abstract-tile

check-floorplan: $(TILE_RESULTS)/3_place.def
	$(ROOT)/scripts/check_floorplan $(TILE_RESULTS)/3_place.def $(TILE_CONFIG) $(TILE_TARGETS)

early-tile: $(TILE_RESULTS)/3_place.def
	cd $(ROOT) && signoff run $(TILE_SIGNOFF) --early $(TILE_RESULTS)/3_place.def --out $(BUILD)/signoff/early_tile

clean-tile:
	rm -rf $(TILE_DIR) $(BUILD)/synth/dbp_tile.*

-include flow/dbp_top/top.mk
-include eco/eco.mk
-include flow/one_position.mk

# the release's top
# Release 1.3's top is its metal-only change on release 1.2's routed top, so the hand-off, the hand-off checks and the
# project's own checks of the routed top read the change's layout, and the tile's are release 1.2's.
RELEASE_TOP_RESULTS ?= $(ECO_RESULTS)

# hand-off views
# The tile goes to integration as its GDS, LEF and a Liberty view for each corner, and the top as its GDS. Both levels
# add the routed netlist, its parasitics at the flow's extraction and the constraints of each mode, and the
# constraints of each mode and corner with their port delays' reference register named. The flat timing tables and the
# list of the enable and broadcast paths with their slack at both corners go alongside, and MANIFEST.txt says what
# each file is, with its checksum.
HANDOFF = $(BUILD)/handoff
.PHONY: handoff signoff
handoff: $(TILE_DIR)/abstract/dbp_tile.lef $(TOP_DIR)/reports/6_final_timing.txt flat-timing handoff-sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/dbp_tile $(HANDOFF)/dbp_top
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/dbp_tile/dbp_tile.gds
	cp $(TILE_DIR)/abstract/dbp_tile.lef $(TILE_DIR)/abstract/dbp_tile_slow.lib $(TILE_DIR)/abstract/dbp_tile_fast.lib \
	    $(TILE_DIR)/abstract/dbp_tile_typical.lib $(HANDOFF)/dbp_tile/
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/dbp_tile/dbp_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/dbp_tile/dbp_tile.spef
	cp $(ROOT)/constraints/dbp_tile_func.sdc $(ROOT)/constraints/dbp_tile_shift.sdc $(HANDOFF)/dbp_tile/
	cp $(RELEASE_TOP_RESULTS)/6_final.gds $(HANDOFF)/dbp_top/dbp_top.gds
	cp $(RELEASE_TOP_RESULTS)/6_final.v $(HANDOFF)/dbp_top/dbp_top.v
	cp $(RELEASE_TOP_RESULTS)/6_final.spef $(HANDOFF)/dbp_top/dbp_top.spef
	cp $(ROOT)/constraints/dbp_top_func.sdc $(ROOT)/constraints/dbp_top_shift.sdc $(HANDOFF)/dbp_top/
	cp $(FLAT_DIR)/flat_timing.txt $(FLAT_DIR)/hard_paths.txt $(FLAT_DIR)/hard_paths_summary.rst $(HANDOFF)/
	mkdir -p $(HANDOFF)/sdc
	cp $(foreach table,$(HANDOFF_SDC_TABLES),$(HANDOFF_SDC_DIR)/$(table).sdc) $(HANDOFF)/sdc/
	$(ROOT)/scripts/handoff_manifest $(HANDOFF)

# integration checks of the tile's views
# The LEF's pins must be the routed netlist's ports and the GDS's pin labels, and each Liberty view must time every
# pin against the clock. The top is then timed on the tile's Liberty views at SS and FF, and its slack at every
# tile pin is compared with flat timing: the worst setup and hold slack of each group of pins must agree within
# HANDOFF_VIEW_TOLERANCE ps, and no pin may be timed, or meet its check, in one view alone. HANDOFF_VIEWS names
# the folder of the LEF and Liberty views under check.
# The tolerance of 5 ps is a little over the widest group difference of the first comparison, 3.5 ps, so that a
# change of the views or of the layout that moves a group further shows.
.PHONY: handoff-check
HANDOFF_VIEWS ?= $(TILE_DIR)/abstract
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_VIEW_TOLERANCE ?= 5

# HANDOFF_LINK_PINS=1 also holds every neighbor-link pin to the tolerance on its own, for tiles whose link inputs have
# fixed port buffers. Pins whose paths end at the top's ports keep the group comparison.
HANDOFF_LINK_PINS ?= 0
ASAP7_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# $(call liberty_session,CORNER) times the top on the tile's Liberty view of the corner, and sets status on a failure
liberty_session = echo "top on the tile's Liberty view, $(1) corner"; env ABSTRACT_CORNER=$(1) \
    ABSTRACT_LIBS='$(FLAT_LIBS_$(1)) $(HANDOFF_VIEWS)/dbp_tile_$(1).lib' TOP_NETLIST=$(RELEASE_TOP_RESULTS)/6_final.v \
    TOP_SPEF=$(RELEASE_TOP_RESULTS)/6_final.spef ABSTRACT_SDC=$(ROOT)/constraints/dbp_top_func.sdc \
    TILE_PIN_SLACK=$(HANDOFF_CHECK_DIR)/$(1)_pins.txt \
    $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) $(ROOT)/scripts/abstract_timing.tcl \
    > $(HANDOFF_CHECK_DIR)/$(1)_liberty.log 2>&1 \
    || { echo "FAIL no tile pin slack on the $(1) Liberty view:"; tail -n 5 $(HANDOFF_CHECK_DIR)/$(1)_liberty.log; status=1; }

handoff-check: flat-timing $(TILE_DIR)/abstract/dbp_tile.lef
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(PYTHON_EXE) $(ROOT)/scripts/check_tile_views --lef $(HANDOFF_VIEWS)/dbp_tile.lef \
	    --netlist $(TILE_RESULTS)/6_final.v --gds $(TILE_RESULTS)/6_final.gds --layers $(ASAP7_LAYER_MAP) \
	    $(foreach corner,slow fast typical,--liberty $(corner) $(HANDOFF_VIEWS)/dbp_tile_$(corner).lib) \
	    > $(HANDOFF_CHECK_DIR)/tile_views.txt || status=1; \
	cat $(HANDOFF_CHECK_DIR)/tile_views.txt; \
	$(foreach corner,slow fast,$(call liberty_session,$(corner));) \
	$(ROOT)/scripts/compare_views --tolerance $(HANDOFF_VIEW_TOLERANCE) $(if $(filter 1,$(HANDOFF_LINK_PINS)),--link-pins) \
	    $(foreach corner,slow fast,--corner $(corner) $(FLAT_DIR)/$(corner)_pins.txt $(HANDOFF_CHECK_DIR)/$(corner)_pins.txt) \
	    > $(HANDOFF_CHECK_DIR)/views.txt || status=1; \
	cat $(HANDOFF_CHECK_DIR)/views.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL hand-off checks, reports in $(HANDOFF_CHECK_DIR)"; fi; \
	exit $$status

# constraints for integration
# The port delays of every mode count from a register near the mean clock arrival, which the sign-off command's Tcl
# file finds in the routed layout and which an integrator's timer can't find. handoff-sdc names that register in a
# copy of each SDC, found in the routed netlist and parasitics of the level, one session and one file for each mode
# and corner, since the register differs between corners. handoff-sdc-check times each file in a plain timer against
# the project's SDC as sign-off reads it, and fails where the worst setup or hold slack of all paths, of the paths
# from the inputs or of those to the outputs differs by more than HANDOFF_SDC_TOLERANCE ps, or where no path is
# timed. It checks the files it finds and does not write them.
.PHONY: handoff-sdc handoff-sdc-check
HANDOFF_SDC_DIR ?= $(BUILD)/sdc
HANDOFF_SDC_JOBS ?= 3
HANDOFF_SDC_TOLERANCE ?= 0.1
HANDOFF_SDC_TABLES ?= $(foreach level,dbp_tile dbp_top,$(foreach mode,func shift,$(foreach corner,slow fast,$(level)_$(mode)_$(corner))))
HANDOFF_MEMORY_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
HANDOFF_LIBS_dbp_tile_slow = $(SYNTH_LIBS)
HANDOFF_LIBS_dbp_tile_fast = $(subst _SS_,_FF_,$(SYNTH_LIBS))
HANDOFF_LIBS_dbp_top_slow = $(SYNTH_LIBS) $(HANDOFF_MEMORY_LIBS) $(TILE_ABSTRACT)/dbp_tile_slow.lib
HANDOFF_LIBS_dbp_top_fast = $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(HANDOFF_MEMORY_LIBS) $(TILE_ABSTRACT)/dbp_tile_fast.lib
HANDOFF_LEFS_dbp_tile = $(SYNTH_LEFS)
HANDOFF_LEFS_dbp_top = $(SYNTH_LEFS) $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef $(ASAP7_LEF_DIR)/fakeram7_128x64.lef \
    $(TILE_ABSTRACT)/dbp_tile.lef

RESULTS_dbp_tile = $(TILE_RESULTS)
RESULTS_dbp_top = $(RELEASE_TOP_RESULTS)

# $(call handoff_sdc_rules,LEVEL,MODE,CORNER) writes LEVEL_MODE_CORNER.sdc
define handoff_sdc_rules
$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "hand-off SDC, $(1), $(2) mode, $(3) corner"
	@env HANDOFF_LIBS='$$(HANDOFF_LIBS_$(1)_$(3))' HANDOFF_LEFS='$$(HANDOFF_LEFS_$(1))' \
	    HANDOFF_NETLIST=$(RESULTS_$(1))/6_final.v HANDOFF_SPEF=$(RESULTS_$(1))/6_final.spef \
	    HANDOFF_DESIGN=$(1) HANDOFF_SDC=$(ROOT)/constraints/$(1)_$(2).sdc HANDOFF_CORNER=$(3) HANDOFF_OUTPUT=$$@ \
	    openroad -exit -no_splash -threads 1 $(ROOT)/scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 \
	    || { echo "FAIL no hand-off SDC $$(@F):"; grep -v '1212' $$(basename $$@).log | tail -n 5; exit 1; }
endef

# $(call handoff_slack_rules,LEVEL,MODE,CORNER,TABLE) times the project's SDC LEVEL_MODE.sdc into
# check/TABLE.project.txt and LEVEL_MODE_CORNER.sdc into check/TABLE.handoff.txt, each in a session of its own
define handoff_slack_rules
$(HANDOFF_SDC_DIR)/check/$(4).project.txt: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "slack, $(4), project SDC"
	@env SLACK_LIBS='$$(HANDOFF_LIBS_$(1)_$(3))' SLACK_LEFS='$$(HANDOFF_LEFS_$(1))' \
	    SLACK_NETLIST=$(RESULTS_$(1))/6_final.v SLACK_SPEF=$(RESULTS_$(1))/6_final.spef \
	    SLACK_DESIGN=$(1) SLACK_SDC=$(ROOT)/constraints/$(1)_$(2).sdc SLACK_REPORT=$$@ \
	    openroad -exit -no_splash -threads 1 $(ROOT)/scripts/sdc_slack.tcl > $$(basename $$@).log 2>&1 \
	    || { echo "FAIL no slack from $$(@F):"; grep -v '1212' $$(basename $$@).log | tail -n 5; exit 1; }

$(HANDOFF_SDC_DIR)/check/$(4).handoff.txt: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "slack, $(4), hand-off SDC"
	@env SLACK_LIBS='$$(HANDOFF_LIBS_$(1)_$(3))' SLACK_PLAIN=1 \
	    SLACK_NETLIST=$(RESULTS_$(1))/6_final.v SLACK_SPEF=$(RESULTS_$(1))/6_final.spef \
	    SLACK_DESIGN=$(1) SLACK_SDC=$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc SLACK_REPORT=$$@ \
	    sta -exit -no_splash -threads 1 $(ROOT)/scripts/sdc_slack.tcl > $$(basename $$@).log 2>&1 \
	    || { echo "FAIL no slack from $$(@F):"; grep -v '1212' $$(basename $$@).log | tail -n 5; exit 1; }
endef

$(foreach level,dbp_tile dbp_top,$(foreach corner,slow fast,$(foreach mode,func shift,\
    $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner)))\
    $(eval $(call handoff_slack_rules,$(level),$(mode),$(corner),$(level)_$(mode)_$(corner))))))

# Every session runs, and the routed results of both levels must exist already, since neither target builds them.
handoff-sdc:
	$(MAKE) --no-print-directory -k -j $(HANDOFF_SDC_JOBS) $(foreach table,$(HANDOFF_SDC_TABLES),$(HANDOFF_SDC_DIR)/$(table).sdc)

handoff-sdc-check:
	@mkdir -p $(HANDOFF_SDC_DIR)/check
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_SDC_JOBS) $(foreach table,$(HANDOFF_SDC_TABLES),\
	    $(HANDOFF_SDC_DIR)/check/$(table).project.txt $(HANDOFF_SDC_DIR)/check/$(table).handoff.txt) || status=1; \
	$(ROOT)/scripts/check_handoff_sdc $(HANDOFF_SDC_DIR)/check $(HANDOFF_SDC_TOLERANCE) $(HANDOFF_SDC_TABLES) \
	    > $(HANDOFF_SDC_DIR)/check/handoff_sdc_check.txt || status=1; \
	cat $(HANDOFF_SDC_DIR)/check/handoff_sdc_check.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL hand-off SDC check, table in $(HANDOFF_SDC_DIR)/check/handoff_sdc_check.txt"; fi; \
	exit $$status

# sign-off of every level from a clean checkout
# Each level is built to GDS, then judged by the sign-off command, the tile first since the top's levels check
# reads its verdict, and by the project's own checks. Every step runs, and the target fails if any failed.
# The top is release 1.3's change, signed off by its own configuration, on release 1.2's rebuilt base.
SIGNOFF_CHECKS = check-floorplan check-floorplan-top check-cells check-spares flat-timing handoff-check handoff-sdc-check \
    scan-shift four-state flush-test check-base eco-masks eco-checks
signoff:
	$(MAKE) --no-print-directory tile top eco-synth eco-layout handoff
	$(MAKE) --no-print-directory -k signoff-steps

.PHONY: signoff-steps signoff-levels
signoff-steps: signoff-levels $(SIGNOFF_CHECKS)
# SIGNOFF_FLAGS=--record writes both levels' figures to runs/signoff.csv, after a change that moves them.
SIGNOFF_FLAGS ?=
signoff-levels:
	cd $(ROOT) && { signoff run signoff/dbp_tile.toml -j 6 $(SIGNOFF_FLAGS); tile=$$?; \
	    signoff run signoff/dbp_top_1_3.toml -j 6 $(SIGNOFF_FLAGS); top=$$?; test $$tile -eq 0 && test $$top -eq 0; }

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

# flush after a core reset
# tests/dbp_flush_tb.sv checks on the top's RTL that every feeder slice holds zero after each step without a read, while
# the buffer's read data is stale after a core reset, and it must fail on a copy whose feeder slice 3 loads that data.
# Sign-off's mutant draw for the changed top of release 1.4 left that mutant alive.
.PHONY: flush-test
flush-test:
	BUILD=$(BUILD) NUM_THREADS=4 $(ROOT)/tools/flush_test.sh

# flat timing and skew across the hierarchy
# Each corner and mode is timed in a session of its own, on the routed netlists and parasitics of both levels. The
# memories have typical views only, which serve both corners. Limits are the specification's, and a miss fails the
# target unless signoff/pending lists it as flat_timing or flat_skew. The shift sessions time scan_en to every scan
# flop and clock gate that it reaches, in the top and in each tile. The functional sessions also list every
# endpoint of the enable and the broadcast, and the slack at every tile pin for handoff-check. The two lists are
# merged into FLAT_DIR/hard_paths.txt, which fails where an endpoint is missing at a corner or a path is not an
# ordinary single-cycle one.
.PHONY: flat-timing
FLAT_DIR = $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_MEMORY_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
FLAT_LIBS_slow = $(SYNTH_LIBS) $(FLAT_MEMORY_LIBS)
FLAT_LIBS_fast = $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(FLAT_MEMORY_LIBS)
FLAT_SKEW_LIMIT ?= 120
FLAT_TILE_SKEW_LIMIT ?= 70
FLAT_TOP_SKEW_LIMIT ?= 50
FLAT_NEIGHBOUR_OFFSET_LIMIT ?= 30
FLAT_PORT_OFFSET_LIMIT ?= 30
FLAT_TABLES = slow_func slow_shift fast_func fast_shift

# $(call flat_session,CORNER,MODE) writes FLAT_DIR/CORNER_MODE.txt and its log, and sets status on a failure
flat_session = echo "flat timing, $(1) corner, $(2) mode"; env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS='$(FLAT_LIBS_$(1))' \
    TOP_NETLIST=$(RELEASE_TOP_RESULTS)/6_final.v TOP_SPEF=$(RELEASE_TOP_RESULTS)/6_final.spef \
    TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
    FLAT_SDC=$(ROOT)/constraints/dbp_top_$(2).sdc FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).txt \
    FLAT_PATHS=$(if $(filter func,$(2)),$(FLAT_DIR)/$(1)_paths.txt) FLAT_PINS=$(if $(filter func,$(2)),$(FLAT_DIR)/$(1)_pins.txt) \
    FLAT_PENDING=$(ROOT)/signoff/pending FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_TILE_SKEW_LIMIT=$(FLAT_TILE_SKEW_LIMIT) \
    FLAT_TOP_SKEW_LIMIT=$(FLAT_TOP_SKEW_LIMIT) FLAT_NEIGHBOUR_OFFSET_LIMIT=$(FLAT_NEIGHBOUR_OFFSET_LIMIT) \
    FLAT_PORT_OFFSET_LIMIT=$(FLAT_PORT_OFFSET_LIMIT) \
    $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
    || status=1

# The tables go to FLAT_DIR/flat_timing.txt. A session that ended without its table shows the end of its log.
flat-timing: $(RELEASE_TOP_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.def
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/flat_timing.txt $(foreach table,$(FLAT_TABLES),$(FLAT_DIR)/$(table).txt $(FLAT_DIR)/$(table).log) \
	    $(foreach corner,slow fast,$(FLAT_DIR)/$(corner)_paths.txt $(FLAT_DIR)/$(corner)_pins.txt) \
	    $(FLAT_DIR)/hard_paths.txt $(FLAT_DIR)/hard_paths_summary.rst
	@status=0; \
	$(foreach table,$(FLAT_TABLES),$(call flat_session,$(firstword $(subst _, ,$(table))),$(lastword $(subst _, ,$(table))));) \
	for table in $(FLAT_TABLES); do \
	    if [ -r $(FLAT_DIR)/$$table.txt ]; then \
	        cat $(FLAT_DIR)/$$table.txt; \
	    else \
	        echo "FAIL no table from $$table:"; grep -v '^read ' $(FLAT_DIR)/$$table.log | tail -n 5; \
	    fi; \
	    echo; \
	done > $(FLAT_DIR)/flat_timing.txt; \
	cat $(FLAT_DIR)/flat_timing.txt; \
	$(ROOT)/scripts/merge_hard_paths --slow $(FLAT_DIR)/slow_paths.txt --fast $(FLAT_DIR)/fast_paths.txt \
	    --output $(FLAT_DIR)/hard_paths.txt --summary $(FLAT_DIR)/hard_paths_summary.rst \
	    --routed $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(RELEASE_TOP_RESULTS)/6_final.v $(RELEASE_TOP_RESULTS)/6_final.spef \
	    || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL flat timing and skew, tables in $(FLAT_DIR)/flat_timing.txt"; fi; \
	exit $$status

# one path in several timing contexts
# The paths that runs/paths lists are reported in full at SS in functional mode, each list in its own context: the
# tile alone (tile.txt) and the whole block flat (flat.txt), each with the flow's extraction and with sign-off's, and
# the top on the tile's slow Liberty view (view.txt), with the top's extraction by the flow and by sign-off. Sign-off's
# parasitics come from the last whole sign-off of each level, under PATHS_SIGNOFF_TILE and PATHS_SIGNOFF_TOP. The
# sessions on sign-off's extraction also write the setup slack of every register of the tile, alone and in each tile
# of the block, and two of them time every input of a gate on its own (tools/joint_inputs_off.tcl), as sign-off's
# timer does; scripts/compare_endpoints sets the block against the tile alone in endpoints.txt. A session that can't
# time a listed path fails the target. The reports go to PATHS_DIR.
.PHONY: timing-paths
PATHS_DIR = $(BUILD)/paths
PATHS_LISTS = $(ROOT)/runs/paths
PATHS_SIGNOFF_TILE ?= $(BUILD)/signoff/dbp_tile
PATHS_SIGNOFF_TOP ?= $(BUILD)/signoff/dbp_top_1_3
PATHS_VIEW ?= $(TILE_ABSTRACT)/dbp_tile_slow.lib
PATHS_SINGLE = $(ROOT)/tools/joint_inputs_off.tcl
PATHS_SESSIONS = tile_flow tile_signoff tile_signoff_single flat_flow flat_signoff flat_signoff_single view_flow \
    view_signoff
# SESSION = CONTEXT LIST SDC TILE_SPEF TOP_SPEF SETTINGS ENDPOINTS
PATHS_tile_flow = tile tile.txt $(TILE_SDC) $(TILE_RESULTS)/6_final.spef - - -
PATHS_tile_signoff = tile tile.txt $(TILE_SDC) $(PATHS_SIGNOFF_TILE)/parasitics/SS.spef - - yes
PATHS_tile_signoff_single = tile tile.txt $(TILE_SDC) $(PATHS_SIGNOFF_TILE)/parasitics/SS.spef - $(PATHS_SINGLE) yes
PATHS_flat_flow = flat flat.txt $(TOP_SDC) $(TILE_RESULTS)/6_final.spef $(RELEASE_TOP_RESULTS)/6_final.spef - -
PATHS_flat_signoff = flat flat.txt $(TOP_SDC) $(PATHS_SIGNOFF_TILE)/parasitics/SS.spef \
    $(PATHS_SIGNOFF_TOP)/parasitics/SS.spef - yes
PATHS_flat_signoff_single = flat flat.txt $(TOP_SDC) $(PATHS_SIGNOFF_TILE)/parasitics/SS.spef \
    $(PATHS_SIGNOFF_TOP)/parasitics/SS.spef $(PATHS_SINGLE) yes
PATHS_view_flow = view view.txt $(TOP_SDC) - $(RELEASE_TOP_RESULTS)/6_final.spef - -
PATHS_view_signoff = view view.txt $(TOP_SDC) - $(PATHS_SIGNOFF_TOP)/parasitics/SS.spef - -

# $(call paths_session,SESSION) writes PATHS_DIR/SESSION.txt and its log, and sets status on a failure
paths_session = echo "paths, $(1)"; set -- $(PATHS_$(1)); env PATHS_CONTEXT=$$1 PATHS_LIST=$(PATHS_LISTS)/$$2 \
    PATHS_SDC=$$3 TILE_SPEF=$$4 TOP_SPEF=$$5 PATHS_SETTINGS=$$6 \
    PATHS_ENDPOINTS=$$(test $$7 = yes && echo $(PATHS_DIR)/$(1).endpoints) \
    PATHS_DELAY=max PATHS_REPORT=$(PATHS_DIR)/$(1).txt \
    PATHS_LIBS='$(FLAT_LIBS_slow) $(if $(filter view%,$(1)),$(PATHS_VIEW))' \
    TILE_NETLIST=$(TILE_RESULTS)/6_final.v TOP_NETLIST=$(RELEASE_TOP_RESULTS)/6_final.v \
    $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) $(ROOT)/scripts/path_compare.tcl > $(PATHS_DIR)/$(1).log 2>&1 \
    || { echo "FAIL no paths from $(1):"; grep -v '^read ' $(PATHS_DIR)/$(1).log | tail -n 5; status=1; }

timing-paths: $(RELEASE_TOP_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.def
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	@status=0; $(foreach session,$(PATHS_SESSIONS),$(call paths_session,$(session));) \
	$(ROOT)/scripts/compare_endpoints "usual settings" $(PATHS_DIR)/tile_signoff.endpoints \
	    $(PATHS_DIR)/flat_signoff.endpoints "each input on its own" $(PATHS_DIR)/tile_signoff_single.endpoints \
	    $(PATHS_DIR)/flat_signoff_single.endpoints > $(PATHS_DIR)/endpoints.txt || status=1; \
	cat $(PATHS_DIR)/endpoints.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL timing-paths, reports in $(PATHS_DIR)"; fi; \
	exit $$status

# input paths of a routed top
# The worst path from every sample input of the top (in_valid, in_data) is timed on the tile's views with sign-off's
# extraction, for setup at SS and for hold at FF, with the number of hold cells on it and the full report of the path
# from in_data[371] (runs/paths/input.txt). INPUT_BUILD names the build folder of the top, and INPUT_SIGNOFF the folder
# of a sign-off run of that top under it (route_top of make signoff-routed-top by default), so that another
# release's build can be read. The reports go to INPUT_DIR/CORNER.txt and .ports.
.PHONY: input-paths
INPUT_BUILD ?= $(BUILD)
INPUT_SIGNOFF ?= route_top
INPUT_DIR ?= $(BUILD)/input_paths
INPUT_slow = SS max $(FLAT_LIBS_slow)
INPUT_fast = FF min $(FLAT_LIBS_fast)

# $(call input_session,CORNER) writes INPUT_DIR/CORNER.txt and .ports, and sets status on a failure
input_session = echo "input paths, $(1) corner"; set -- $(INPUT_$(1)); spef=$$1; delay=$$2; shift 2; \
    env PATHS_CONTEXT=view PATHS_LIST=$(PATHS_LISTS)/input.txt PATHS_SDC=$(TOP_SDC) PATHS_DELAY=$$delay \
    TOP_SPEF=$(INPUT_BUILD)/signoff/$(INPUT_SIGNOFF)/parasitics/$$spef.spef \
    TOP_NETLIST=$(INPUT_BUILD)/dbp_top/results/6_final.v \
    PATHS_LIBS="$$* $(INPUT_BUILD)/dbp_tile/abstract/dbp_tile_$(1).lib" PATHS_PORTS='in_valid in_data*' \
    PATHS_REPORT=$(INPUT_DIR)/$(1).txt PATHS_PORTS_REPORT=$(INPUT_DIR)/$(1).ports \
    $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) $(ROOT)/scripts/path_compare.tcl \
    > $(INPUT_DIR)/$(1).log 2>&1 \
    || { echo "FAIL no input paths at $(1):"; grep -v '^read ' $(INPUT_DIR)/$(1).log | tail -n 5; status=1; }

input-paths:
	rm -rf $(INPUT_DIR)
	mkdir -p $(INPUT_DIR)
	@status=0; $(foreach corner,slow fast,$(call input_session,$(corner));) \
	for corner in slow fast; do tail -n 1 $(INPUT_DIR)/$$corner.ports; done; exit $$status

# threshold flavours of the routed levels and of the whole block
.PHONY: check-cells
check-cells: $(TILE_RESULTS)/6_final.def $(RELEASE_TOP_RESULTS)/6_final.def
	$(ROOT)/scripts/check_cells $(TILE_RESULTS)/6_final.def $(RELEASE_TOP_RESULTS)/6_final.def

# spare cells of the routed levels
# Both levels are checked against their insertion's placement record, and the second runs when the first fails.
.PHONY: check-spares
check-spares: $(TILE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	@status=0; \
	$(ROOT)/scripts/check_spares $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/spare_cells.txt \
	    $(ROOT)/flow/common/spares.mk $(ASAP7_CELL_LEFS) || status=1; \
	$(ROOT)/scripts/check_spares $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/spare_cells.txt \
	    $(ROOT)/flow/common/spares.mk $(ASAP7_CELL_LEFS) $(TILE_ABSTRACT)/dbp_tile.lef || status=1; \
	exit $$status

# base of metal-only changes
# The routed DEFs of release 1.2 are the base of every later metal-only change. runs/base.sha256 holds their SHA-256
# digests, written by base-digests, and check-base compares the layouts just built with it. The GDS carries write
# time stamps, so compare-gds compares each level's GDS with the one under GDS_REFERENCE, a build folder of the same
# layout, by an XOR of the layouts.
BASE_DIGESTS = $(ROOT)/runs/base.sha256
.PHONY: base-digests check-base compare-gds
base-digests: $(TILE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	cd $(BUILD) && sha256sum dbp_tile/results/6_final.def dbp_top/results/6_final.def > $(BASE_DIGESTS)
	cat $(BASE_DIGESTS)

check-base: $(TILE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	cd $(BUILD) && sha256sum --check --strict $(BASE_DIGESTS)

compare-gds: $(TILE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def
	@test -d "$(GDS_REFERENCE)" || { echo "FAIL compare-gds needs GDS_REFERENCE, a build folder to compare with"; exit 2; }
	@status=0; \
	for level in dbp_tile dbp_top; do \
	    echo "$$level"; \
	    $(PYTHON_EXE) $(ROOT)/scripts/gds_xor $(GDS_REFERENCE)/$$level/results/6_final.gds \
	        $(BUILD)/$$level/results/6_final.gds || status=1; \
	done; \
	exit $$status
