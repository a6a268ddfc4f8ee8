# Floorplan settings

# Outline
# FLOORPLAN_CELL_AREA is the standard-cell and tap area of the first placement
# after the scan swap and setup repair, in um2, from which scripts/floorplan.tcl
# sizes the core with its allowance for the clock tree and hold buffers.
# 5,776 um2 was placed with 4,845 SDFH flops and 2,197 taps.
export FLOORPLAN_CELL_AREA = 5776
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/scripts/floorplan.tcl

# Scan flops
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scripts/scan_swap.tcl

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(LAYOUT_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/scripts/pdn.tcl

# Routing layers and capacity, which the database keeps from here on
export FASTROUTE_TCL = $(LAYOUT_DIR)/scripts/fastroute.tcl
