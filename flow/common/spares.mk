# spare cells
# A cluster holds two scan flops, three NAND2, three NOR2, two inverters, two buffers, two AO22 (each a two-input mux
# with an inverter) and an XOR2, at the smallest drive that the flow uses, with a TIELO and a TIEHI for their inputs.
# The cells of each row stand one site apart.
export POST_PDN_TCL ?= $(FLOW_COMMON)/spare_cells.tcl
export SPARE_LOWER_ROW = SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
    NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
export SPARE_UPPER_ROW = SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
    AO22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
export SPARE_TIELO = TIELOx1_ASAP7_75t_R
export SPARE_TIEHI = TIEHIx1_ASAP7_75t_R
export SPARE_GAP_SITES = 1
