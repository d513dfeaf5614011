# one-position derivative
# dbp_tile_1p and dbp_top_1p are built from the same sources with DBP_ONE_POSITION, under ONE_BUILD, by this
# Makefile called again with the derivative's configurations in place of the two-position block's. The derivative's
# top carries release 1.3's change, so it is synthesized from a copy of the sources with eco/release-1.3.patch
# applied, in ONE_SOURCE. The tile's sources are the same in both copies and are read from the repository.
ifeq ($(ONE_POSITION),)

.PHONY: source-1p function-1p tile-1p top-1p synth-1p place-tile-1p place-top-1p grt-top-1p checks-1p signoff-1p \
    signoff-levels-1p
ONE_BUILD = $(BUILD)/one_position
ONE_SOURCE = $(ONE_BUILD)/source
ONE_DESIGNS = designs/dbp_tile_1p.json designs/dbp_top_1p.json
ONE_TOP_RTL = $(subst $(ROOT)/,$(ONE_SOURCE)/,$(TOP_RTL))
ONE_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile ONE_POSITION=1 BUILD=$(ONE_BUILD) \
    SYNTH_DEFINES=DBP_ONE_POSITION TOP_RTL='$(ONE_TOP_RTL)' RELEASE_TOP_RESULTS=$(ONE_BUILD)/dbp_top/results \
    TILE_CONFIG=$(ROOT)/flow/dbp_tile_1p/config.mk TILE_TARGETS=$(ROOT)/flow/dbp_tile/targets.tcl \
    TILE_SIGNOFF=signoff/dbp_tile_1p.toml TILE_FLOW_EXTRA='$(wildcard $(ROOT)/flow/dbp_tile_1p/*.tcl)' \
    TOP_CONFIG=$(ROOT)/flow/dbp_top_1p/config.mk TOP_TARGETS=$(ROOT)/flow/dbp_top_1p/targets.tcl \
    TOP_SIGNOFF=signoff/dbp_top_1p.toml TOP_FLOW_EXTRA='$(wildcard $(ROOT)/flow/dbp_top_1p/*.tcl)'

# patched copy of the sources
# The copy is made again when the patch or any file that it copies changes.
ONE_COPIED = $(shell cd $(ROOT) && find rtl tb model tests macros constraints designs design.json -type f | sort)
$(eval $(call content_hash,$(ONE_BUILD)/stamps/source.sha,$(ECO_PATCH) $(ROOT)/eco/apply.sh $(ROOT)/eco/design_paths.py $(addprefix $(ROOT)/,$(ONE_COPIED)),))

source-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
$(ONE_SOURCE)/designs/dbp_top_1p.json: $(ONE_BUILD)/stamps/source.sha
	rm -rf $(ONE_SOURCE)
	$(ROOT)/eco/apply.sh $(ONE_SOURCE)
	$(ROOT)/eco/design_paths.py $(ONE_SOURCE) $(ONE_DESIGNS)

# bench, mutants and coverage at one position
function-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	cd $(ROOT) && signoff run signoff/dbp_top_1p.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) \
	    --out $(BUILD)/signoff/function_top_1p
	cd $(ROOT) && signoff run signoff/dbp_tile_1p.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) \
	    --out $(BUILD)/signoff/function_tile_1p

# layouts
synth-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	$(ONE_MAKE) synth-tile

tile-1p:
	$(ONE_MAKE) tile

place-tile-1p:
	$(ONE_MAKE) place-tile check-floorplan

top-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	$(ONE_MAKE) top

place-top-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	$(ONE_MAKE) place-top check-floorplan-top

grt-top-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	$(ONE_MAKE) grt-top

# flush, four-state, scan shift and equivalence at one position
.PHONY: flush-test-1p four-state-1p scan-shift-1p equivalence-1p
flush-test-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	BUILD=$(ONE_BUILD) SOURCE_ROOT=$(ONE_SOURCE) DEFINES=DBP_ONE_POSITION NUM_THREADS=4 $(ROOT)/tools/flush_test.sh

four-state-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	BUILD=$(ONE_BUILD) SOURCE_ROOT=$(ONE_SOURCE) FOUR_STATE_TB=$(ONE_SOURCE)/tests/dbp_four_state_tb.sv \
	    DEFINES=DBP_ONE_POSITION TILE_NETLIST=$(ONE_BUILD)/dbp_tile/results/6_final.v \
	    TOP_NETLIST=$(ONE_BUILD)/dbp_top/results/6_final.v NUM_THREADS=4 $(ROOT)/tools/four_state.sh all

scan-shift-1p:
	BUILD=$(ONE_BUILD) TILE_NETLIST=$(ONE_BUILD)/dbp_tile/results/6_final.v \
	    TOP_NETLIST=$(ONE_BUILD)/dbp_top/results/6_final.v NUM_THREADS=4 $(ROOT)/tools/scan_shift.sh all

equivalence-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	$(ONE_MAKE) EQUIVALENCE_DEFINES=DBP_ONE_POSITION equivalence-tile equivalence-top

# flow checks on every landing
# As the two-position block's ci-steps: each level at full size as far as it goes, the floorplan check and the
# early sign-off on each placed level, sign-off's layout and slack checks on each routed one and the equivalence
# proof of each final netlist, then the four-state run on the RTL and the routed netlists. The steps run in the order
# listed, and under make -k a failed one stops only what depends on it.
.PHONY: ci-steps-1p ci-tile-1p ci-top-1p
ci-steps-1p: function-1p flush-test-1p ci-tile-1p ci-top-1p four-state-1p

ci-tile-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	$(ONE_MAKE) -k EQUIVALENCE_DEFINES=DBP_ONE_POSITION abstract-tile check-floorplan early-tile signoff-routed-tile \
	    equivalence-tile

ci-top-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	$(ONE_MAKE) -k EQUIVALENCE_DEFINES=DBP_ONE_POSITION check-floorplan-top early-top place-top cts-top route-top top \
	    signoff-routed-top equivalence-top check-cells check-spares

# sign-off of both derivative levels from a clean checkout
# Both levels are built to GDS and judged, the tile first since the top's levels check reads its verdict, then
# the project's own checks run on the derivative: floorplan and chains, threshold shares, spares, flat timing and
# skew with the enable and broadcast path list at both corners, the tile's views against flat timing with every
# link pin compared on its own, scan shift through every chain, four-state and flush. Every step runs, and the
# target fails if any failed.
.PHONY: signoff-1p signoff-steps-1p signoff-levels-1p checks-1p
signoff-1p: $(ONE_SOURCE)/designs/dbp_top_1p.json
	$(ONE_MAKE) tile top
	$(MAKE) --no-print-directory -k signoff-steps-1p

signoff-steps-1p: signoff-levels-1p checks-1p scan-shift-1p four-state-1p flush-test-1p

signoff-levels-1p:
	cd $(ROOT) && { signoff run signoff/dbp_tile_1p.toml -j 6 $(SIGNOFF_FLAGS); tile=$$?; \
	    signoff run signoff/dbp_top_1p.toml -j 6 $(SIGNOFF_FLAGS); top=$$?; test $$tile -eq 0 && test $$top -eq 0; }

checks-1p:
	$(ONE_MAKE) -k HANDOFF_LINK_PINS=1 check-floorplan check-floorplan-top check-cells check-spares flat-timing \
	    handoff-check

# pictures of the derivative for the README and the run records
.PHONY: pictures-1p
pictures-1p:
	mkdir -p $(ROOT)/runs/pictures
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(ONE_BUILD)/dbp_top/results/3_place.def \
	    $(ROOT)/runs/pictures/one_position_top_placed.png $(ONE_BUILD)/dbp_tile/abstract/dbp_tile.lef $(ASAP7_CELL_LEFS)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(ONE_BUILD)/dbp_top/results/6_final.def \
	    $(ROOT)/runs/pictures/one_position_top_routed.png $(ONE_BUILD)/dbp_tile/abstract/dbp_tile.lef $(ASAP7_CELL_LEFS)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(ONE_BUILD)/dbp_tile/results/6_final.def \
	    $(ROOT)/runs/pictures/one_position_tile_routed.png $(ASAP7_CELL_LEFS)

endif
