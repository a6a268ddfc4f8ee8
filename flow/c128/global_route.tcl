# Global route settings of the 128-context part

# Route the clock trunks at 1.0's width and spacing
source $::env(LAYOUT_DIR)/scripts/clock_ndr.tcl

# Keep a smaller reserve on M6 at global route
# M6 is the only horizontal layer that crosses the register files, whose
# obstructions fill M1 to M4 and whose straps take much of M5. With a quarter
# of its tracks held back, the nets that cross the north pair (16.7 um of
# files) left three M6 edges at their west pin edge one track over capacity.
# No cell pin and no macro pin lies on M6, so the detailed router needs less
# room there for pin access than on M2 to M4. The reserve changes here, after
# the tree, so that placement keeps 1.0's estimate of every layer.
set_global_routing_layer_adjustment M6 $::env(C128_M6_ADJUSTMENT)
