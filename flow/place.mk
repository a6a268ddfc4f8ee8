# Placement settings

# Scan chains, stitched by location after the placement without pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scripts/scan_stitch.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_DIR)/scripts/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Global placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
