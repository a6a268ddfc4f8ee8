# Clock tree settings

# Tree
# SRAM clock pins come off the clock before the tree is built and go onto the
# register tree after it, so that the SRAMs are clocked with their registers.
# The skew and slew limits are in ps at the slow corner, where the tree is
# built. A slew of 60 ps there leaves about 40 ps at the typical corner.
export PRE_CTS_TCL = $(LAYOUT_DIR)/scripts/cts_macros_off.tcl
export CTS_ARGS = -repair_clock_nets -max_skew 30 -max_slew 60

# Repair after the tree
# The port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands and repair runs in the hook, not in the step.
# Hold is repaired 10 ps past zero on estimated wires, which left 5 to 8 ps on
# the extracted routes.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/scripts/cts_repair.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
