# Layout settings for nleq

# Design
export DESIGN_NAME = nleq
export DESIGN_NICKNAME = nleq
export PLATFORM = asap7
export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

# Netlist and constraints
# Synthesis runs ahead of the flow and hands over its netlist. The flow times the
# functional constraints with scan_en left free, so that shift paths also get hold
# repair and scan_en gets a buffer tree.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/nleq.v
export SDC_FILE = $(PROJECT_DIR)/constraints/nleq_func.sdc
export SCAN_EN_FREE = 1

# Cells: LVT only, flops that have a scan twin, no scan cells before the scan swap
export ASAP7_USE_VT = LVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Corners: setup at the slow corner, hold at the fast one
# The macros have a typical view only, so both corners read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Floorplan
# FLOORPLAN_CELL_AREA is the standard-cell and tap area of the first placement
# after the scan swap and timing repair, in um2, from which
# flow/scripts/floorplan.tcl sizes the core. Until the swap runs in the flow it
# is the placed area with the swap added by hand: 5,399 um2 placed with
# WINDOW = 2, and 4,865 flops that each grow by 0.073 um2 from DFFHQNx1 to
# SDFHx1 (355 um2). The first estimate was 50,000 cells of 0.12 um2.
export FLOORPLAN_CELL_AREA = 5754
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(LAYOUT_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/scripts/pdn.tcl
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/scripts/layer_rc.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_DIR)/scripts/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing layers
# Signals may use M1 to M7 and M8 and M9 carry power only. M1 holds the cells'
# own pins and the rails, so routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan
# The flop swap from DFFHQN to SDFH belongs in POST_FLOORPLAN_TCL, and the chain
# stitch by location in POST_GLOBAL_PLACE_TCL. Neither is set yet, so
# FLOORPLAN_CELL_AREA adds the swap's area by hand.

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
