# release 1.3, a metal-only change at the top
# The base is release 1.2's routed top, which make rebuilds from the frozen sources. eco-source copies the sources
# into ECO_DIR/source and applies eco/release-1.3.patch there, eco-synth synthesizes the patched top for the
# equivalence check, and eco-layout checks both routed DEFs against runs/base.sha256 and then runs the change on the
# top's routed database, into ECO_DIR/dbp_top. The tile is release 1.2's.
.PHONY: eco-source eco-synth eco-layout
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

# project checks on the changed top
# The checks of the base run on the changed top, each into ECO_CHECK_DIR. The spare cells that the change wires in
# are the instances of the wiring table in eco/release-1.3.tcl, listed in used_spares.txt. The spare check then holds
# them off every tie and the other spares on theirs, against release 1.2's placement record, since the change moves
# no cell. The chain trace and the floorplan check take a used spare flop as a chained register, and the trace holds
# each chain to its length in release 1.2 plus the used spare flops on it. The scan shift and four-state runs
# simulate the netlists of the last eco-layout run, with the tile's, and the four-state run takes the patched
# sources and bench.
.PHONY: eco-checks eco-scan-shift eco-four-state eco-check-spares eco-check-floorplan
ECO_CHECK_DIR ?= $(ECO_DIR)/checks
ECO_USED_SPARES = $(ECO_CHECK_DIR)/used_spares.txt

eco-checks: eco-scan-shift eco-four-state eco-check-spares eco-check-floorplan

# Every line of the wiring table is an instance, a pin and a net.
$(ECO_USED_SPARES): $(ECO_SCRIPT)
	mkdir -p $(@D)
	awk '/^set wiring \{/ { inside = 1; next } inside && /^\}/ { inside = 0 } inside && NF { \
	    if (NF != 3 || $$1 !~ /^spare_/) { print "FAIL unparsed wiring line: " $$0 > "/dev/stderr"; bad = 1 } \
	    else print $$1 } END { exit bad }' $(ECO_SCRIPT) > $@.new || { rm -f $@.new; exit 1; }
	test -s $@.new || { echo "FAIL no wiring table in $(ECO_SCRIPT)"; rm -f $@.new; exit 1; }
	sort -u -o $@ $@.new
	rm -f $@.new

eco-scan-shift: $(ECO_USED_SPARES)
	BUILD=$(ECO_CHECK_DIR) TILE_NETLIST=$(TILE_RESULTS)/6_final.v TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	    USED_SPARES=$(ECO_USED_SPARES) BASE_TOP_NETLIST=$(TOP_RESULTS)/6_final.v NUM_THREADS=4 \
	    $(ROOT)/tools/scan_shift.sh top

eco-four-state:
	BUILD=$(ECO_CHECK_DIR) SOURCE_ROOT=$(ECO_SOURCE) FOUR_STATE_TB=$(ECO_SOURCE)/tests/dbp_four_state_tb.sv \
	    TILE_NETLIST=$(TILE_RESULTS)/6_final.v TOP_NETLIST=$(ECO_RESULTS)/6_final.v NUM_THREADS=4 \
	    $(ROOT)/tools/four_state.sh all

eco-check-spares: $(ECO_RESULTS)/6_final.def $(ECO_USED_SPARES)
	$(ROOT)/scripts/check_spares $(ECO_RESULTS)/6_final.def $(TOP_RESULTS)/spare_cells.txt \
	    $(ROOT)/flow/common/spares.mk $(ASAP7_CELL_LEFS) $(TILE_ABSTRACT)/dbp_tile.lef --used $(ECO_USED_SPARES)

eco-check-floorplan: $(ECO_RESULTS)/6_final.def $(ECO_USED_SPARES)
	env TILE_ABSTRACT=$(TILE_ABSTRACT) $(ROOT)/scripts/check_floorplan $(ECO_RESULTS)/6_final.def $(TOP_CONFIG) \
	    $(ROOT)/flow/dbp_top/targets.tcl $(ECO_USED_SPARES)

# masks and the sign-off's checks of the change
# eco-masks names the masks on which the change's top differs from release 1.2's, and fails if any lies outside the
# change's layers, M2 to M4 and the vias between them, or if none differs. eco-routed runs the sign-off's logic, frozen
# and layout checks on the change, and eco-function its bench, coverage and mutants.
ECO_MASKS = M2 V1 V2 M3 V3 M4
.PHONY: eco-masks eco-routed eco-function
eco-masks: $(ECO_RESULTS)/6_final.def
	$(PYTHON_EXE) $(ROOT)/scripts/mask_diff $(TOP_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	    --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --allowed $(ECO_MASKS)

eco-routed: $(ECO_RESULTS)/6_final.def $(ECO_DIR)/synth/dbp_top.v
	cd $(ROOT) && signoff run signoff/dbp_top_1_3.toml --only equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,sdc,constrained,slack \
	    -j $(NUM_THREADS) --out $(BUILD)/signoff/eco_routed

eco-function: $(ECO_SOURCE)/design.json
	cd $(ROOT) && signoff run signoff/dbp_top_1_3.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) \
	    --out $(BUILD)/signoff/eco_function

# mutants of the flag and the ID
# Sign-off's own draw of mutants touches none of the flag's logic, so eco/flag_mutants.sh runs the bench on a patched
# copy with each of its mutants in turn, and fails if one passes every run.
.PHONY: eco-flag-mutants
eco-flag-mutants:
	mkdir -p $(ECO_DIR)/flag_mutants
	$(ROOT)/eco/flag_mutants.sh $(ECO_DIR)/flag_mutants

# picture of the change for the run records: the wires it adds and removes over the cells around them
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.def $(ECO_USED_SPARES)
	mkdir -p $(ROOT)/runs/pictures
	$(PYTHON_EXE) $(ROOT)/scripts/change_picture.py $(TOP_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	    $(ECO_RESULTS)/6_final.def $(ECO_USED_SPARES) $(ROOT)/runs/pictures/release_1_3_change.png \
	    $(ASAP7_CELL_LEFS) $(TILE_ABSTRACT)/dbp_tile.lef
