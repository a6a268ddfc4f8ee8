# Placement guides of the grade

source $::env(FAST_DIR)/combiner_region.tcl
source $::env(FAST_DIR)/pin_channels.tcl
