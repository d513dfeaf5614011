# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = $(ROOT)/tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_DEFINES ?=
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*

# netlist, constraints and reports of one level in $(BUILD)/synth
define synthesize
	mkdir -p $(BUILD)/synth
	rm -rf $(BUILD)/synth/$(1).stages
	cd $(ROOT) && env SYNTH_TOP=$(1) SYNTH_OUTPUT=$(abspath $(BUILD))/synth/$(1).v SYNTH_STAGES=$(abspath $(BUILD))/synth/$(1).stages \
	    SYNTH_SDC="$(2)" SYNTH_RTL="$(3)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DEFINES="$(SYNTH_DEFINES)" NUM_THREADS=$(NUM_THREADS) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(SYNTH_EXE) --run-record $(BUILD)/synth/$(1).run.json $(SYNTH_SCRIPT) > $(BUILD)/synth/$(1).log 2>&1 \
	    || { tail -n 30 $(BUILD)/synth/$(1).log; exit 1; }
	cp $(2) $(BUILD)/synth/$(1).sdc
endef

# $(call synthesize_copy,DIR,TOP,SDC,RTL,ROOT) synthesizes a patched copy of the sources, rooted at ROOT, into DIR
define synthesize_copy
	mkdir -p $(1)
	rm -rf $(1)/$(2).stages
	cd $(5) && env SYNTH_TOP=$(2) SYNTH_OUTPUT=$(1)/$(2).v SYNTH_STAGES=$(1)/$(2).stages \
	    SYNTH_SDC="$(3)" SYNTH_RTL="$(4)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DEFINES="$(SYNTH_DEFINES)" NUM_THREADS=$(NUM_THREADS) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(SYNTH_EXE) --run-record $(1)/$(2).run.json $(SYNTH_SCRIPT) > $(1)/$(2).log 2>&1 \
	    || { tail -n 30 $(1)/$(2).log; exit 1; }
	cp $(3) $(1)/$(2).sdc
endef

# the open flow's make, with the router in place of OpenROAD
PNR_EXE ?= $(shell command -v laypnr)
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_THREADS) \
    DONT_USE_CELLS='$(PNR_DONT_USE)'

# the router's own repair on extracted parasitics, run as the ECO between detailed routing and fill
ROUTE_ECO_SCRIPT = $(ROOT)/tools/route_eco.tcl

# equivalence of each level's final netlist to its RTL, guided by the synthesis stages
.PHONY: equivalence-tile equivalence-top
equivalence-tile: $(BUILD)/dbp_tile/results/6_final.def
	env BUILD=$(BUILD) EQUIVALENCE_RTL="$(TILE_RTL)" EQUIVALENCE_LIBS="$(SYNTH_LIBS)" NUM_THREADS=$(NUM_THREADS) \
	    $(ROOT)/tools/equivalence.sh dbp_tile

equivalence-top: $(BUILD)/dbp_top/results/6_final.def
	env BUILD=$(BUILD) EQUIVALENCE_RTL="$(TOP_RTL)" EQUIVALENCE_LIBS="$(TOP_SYNTH_LIBS)" NUM_THREADS=$(NUM_THREADS) \
	    $(ROOT)/tools/equivalence.sh dbp_top
