# Layout settings of nleq_lp

# Base settings
# Macros, grid, scan and routing layers are 1.0's unless set below.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export LP_DIR := $(LAYOUT_DIR)/lp
export FAST_DIR := $(LAYOUT_DIR)/fast
export C128_DIR := $(LAYOUT_DIR)/c128

# Netlist
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/lp/synth/nleq.v

# Cells: LVT, the small xp and x1p sizes among them
# Synthesis bars the scan flops and the HB delay cells itself. Repair may use
# both, the HB cells as hold buffers.
override export DONT_USE_CELLS = ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Outline
# 1.0's 3:2 outline, margins and macro arrangement, sized for the part's cells
# as 1.0's is (doc/specification.rst, Outline of release 1.5). The die must fit
# 1.0's slot. The recipe's trial in 1.0's outline (make lp-outline-trial)
# routed 5,305.6 um2 of cells and taps, which less the floorplan script's
# allowance of 3.6% gave 5,121 um2; in that outline the part routed at 54.53%,
# over the band, and at 5,197 um2 at 53.52%. Utilization falls by about 0.013
# points per um2 between the two, so 54.0% lies at 5,161 um2.
export FLOORPLAN_CELL_AREA = 5161
export DIE_AREA_LIMIT_UM2 = 17260.6

# Placement repair, without threshold swaps
export PLACE_REPAIR_TCL = $(FAST_DIR)/place_repair.tcl
export VT_CAPS =
export VT_PLACE_MARGIN = 0
export VT_CTS_MARGIN = 0

# Pins
# Every port keeps 1.0's edge and order, spread over the part's edges.
export PRE_IO_PLACEMENT_TCL = $(C128_DIR)/pins.tcl
export PIN_LEF = views/nleq.lef

# Clock tree
# The seven SRAM clock gates come from synthesis. They leave the clock before
# the tree is built and are hung on its leaf nets after, each behind a BUFx8 of
# its own on the macro pin. The chains are then ordered by clock leaf.
export PRE_CTS_TCL = $(LP_DIR)/cts_gates_off.tcl
export POST_CTS_TCL = $(FAST_DIR)/cts_repair.tcl

# Power recovery after routing
# The stop margin is the largest gap by which the flow's timer read 1.1's worst
# thousand endpoints better than sign-off (12 ps), plus the 95th percentile of
# a hold buffer's delay at SS in 1.1 (45 ps). Each round takes a size off the
# cells whose worst path has the margin and the step to spare.
export RECOVER_SETUP_MARGIN = 57
export RECOVER_STEPS = 80 40 20 10 5

# Floorplan check
# The part keeps 1.0's arrangement in an outline of its own, held to the
# outline, rows and macros of 1.0's final DEF (make lp-slot). Its cells grew by
# 2.6% from placement to the routed design in the part's outline of 5,121 um2
# (5,247.4 to 5,384.5 um2; 1.7% in 1.0's outline), and the routed design must
# land within half a point of 54%.
export SLOT_DEF = flow/lp/slot_1.0.def
export USE_BAND = 0.5
export USE_ALLOWANCE = 0.026
