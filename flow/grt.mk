# Global route settings

# Clock trunks
# The upper levels of the ungated tree route at double width on M4 to M7, where
# the tree runs, and at double spacing (flow/scripts/clock_ndr.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/scripts/clock_ndr.tcl
export CLOCK_NDR_WIDTH = M4:M7 *2
export CLOCK_NDR_SPACING = *2

# Repair on routed wires keeps the flow's defaults
