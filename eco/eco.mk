# release 1.3, a metal-only change at the top
# The base is release 1.2's routed top, which make rebuilds from the frozen sources. eco-source copies the sources
# into ECO_DIR/source and applies eco/release-1.3.patch there, eco-synth synthesizes the patched top for the
# equivalence check, and eco-layout checks both routed DEFs against runs/base.sha256 and then runs the change on the
# top's routed database, into ECO_DIR/dbp_top. The tile is release 1.2's.
.PHONY: eco-source eco-synth eco-layout eco-signoff eco-function
ECO_DIR = $(BUILD)/release_1_3
ECO_SOURCE = $(ECO_DIR)/source
ECO_TOP_DIR = $(ECO_DIR)/dbp_top
ECO_RESULTS = $(ECO_TOP_DIR)/results
ECO_SCRIPT = $(ROOT)/eco/release-1.3.tcl
ECO_PATCH = $(ROOT)/eco/release-1.3.patch
ECO_THREADS ?= 8

# The change routes on M2 to M4.
ECO_MIN_LAYER ?= M2
ECO_MAX_LAYER ?= M4

ECO_ORFS = $(ORFS_MAKE) NUM_CORES=$(ECO_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_SDC=$(TOP_SDC) \
    TILE_ABSTRACT=$(TILE_ABSTRACT) TILE_GDS=$(TILE_GDS) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_TOP_DIR)/logs \
    REPORTS_DIR=$(ECO_TOP_DIR)/reports OBJECTS_DIR=$(ECO_TOP_DIR)/objects

$(eval $(call content_hash,$(ECO_DIR)/stamps/source.sha,$(ECO_PATCH) $(ROOT)/eco/apply.sh $(ROOT)/eco/design_paths.py,))
$(eval $(call content_hash,$(ECO_DIR)/stamps/layout.sha,$(ECO_SCRIPT),ECO_MIN_LAYER ECO_MAX_LAYER))

eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: $(ECO_DIR)/stamps/source.sha
	rm -rf $(ECO_SOURCE)
	$(ROOT)/eco/apply.sh $(ECO_SOURCE)
	$(ROOT)/eco/design_paths.py $(ECO_SOURCE)

# the patched top, with the tile and the memories as cells, as files.synth of the change
ECO_TOP_RTL = $(subst $(ROOT)/,$(ECO_SOURCE)/,$(TOP_RTL))
eco-synth: $(ECO_DIR)/synth/dbp_top.v
$(ECO_DIR)/synth/dbp_top.v: private SYNTH_LIBS := $(TOP_SYNTH_LIBS)
$(ECO_DIR)/synth/dbp_top.v: private SYNTH_DONT_USE := $(TOP_DONT_USE)
$(ECO_DIR)/synth/dbp_top.v: $(ECO_SOURCE)/design.json $(TILE_ABSTRACT)/dbp_tile.lef
	$(call synthesize_copy,$(ECO_DIR)/synth,dbp_top,$(ECO_SOURCE)/constraints/dbp_top_func.sdc,$(ECO_TOP_RTL),$(ECO_SOURCE))

eco-layout: $(ECO_RESULTS)/6_final.def
$(ECO_RESULTS)/6_final.def: $(ECO_DIR)/stamps/layout.sha $(TOP_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory check-base
	rm -rf $(ECO_RESULTS) $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	mkdir -p $(ECO_RESULTS) $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$(TOP_RESULTS) \
	    ECO_REPORTS=$(ECO_TOP_DIR)/reports ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
