# Detailed route settings

# Decoupling capacitance
# Decap cells go into the free sites beside the clock gates and the registers of
# the combiner arrays and the update engine before the detailed router runs, so
# that it routes around them (flow/scripts/decap.tcl). A bin of 2.7 um is ten
# rows, so that a decap cell stands at most two bins from a load. Each gate
# finger is counted at 0.64 fF, the input capacitance of INVx1_ASAP7_75t_L at TT.
export PRE_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/scripts/decap.tcl
export DECAP_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
                     DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
export DECAP_LOADS = ICG* u_combiner* u_update*
export DECAP_BIN_UM = 2.7
export DECAP_FF_PER_FINGER = 0.64

# Fill cells
# Fillers take the rest of the free sites. Decap cells are not among them:
# placed after routing, they can break the spacing to the M1 wires around them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
