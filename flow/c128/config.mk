# Layout settings of the 128-context part

# Base settings
# Cells, corners, layers, scan, clock tree, routing and finishing are 1.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export C128_DIR := $(LAYOUT_DIR)/c128
export FAST_DIR := $(LAYOUT_DIR)/fast
export SPARE_DIR := $(LAYOUT_DIR)/spare

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/c128/synth/nleq.v
export SDC_FILE = $(PROJECT_DIR)/constraints/nleq_c128_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# Register-file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Outline
# Standard-cell and tap area of the first placement after the scan swap and
# setup repair, with the spare groups (doc/specification.rst)
export FLOORPLAN_CELL_AREA = 5732
export DIE_AREA_LIMIT_UM2 = 15100

# Macros and power grid
# The core grid's M5 straps repeat every 5.4 um from 0.3 um. The macros stand
# on a 1.08 um lattice from the core edge, where their own M5 straps run.
export MACRO_PLACEMENT_TCL = $(C128_DIR)/macros.tcl
export PDN_TCL = $(C128_DIR)/pdn.tcl
export CORE_STRAP_PITCH = 5.4
export CORE_STRAP_OFFSET = 0.3
export MACRO_STRAP_PITCH = 1.08
export CONTEXT_STRAP_WIDTH = 0.216

# Placement channel on each macro's pin side
# At 2.16 um, 1.0's width, global routing overflowed at the mouth of the south
# context file's pins, where 212 pins on M4 share 33.6 um of edge.
export MACRO_PIN_CHANNEL_UM = 3.0

# M5 over each register file per mW of its power, held by the floorplan check
# The history files had 0.28 um of M5 a rail per mW in 1.1, at the powers that
# the IR analysis takes.
export MACRO_POWER_MW = fakeregfile_128x64 4.0 fakeregfile_64x64 3.0
export MACRO_STRAP_UM_PER_MW = 0.28

# Placement guide
# Lane 1's combiner stays east of the south context file
# (flow/c128/combiner_region.tcl).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(C128_DIR)/combiner_region.tcl
export COMBINER_REGION_GAP = 2.0
export COMBINER_REGION_DENSITY = 0.5

# Pins
# Inputs and reset on the west edge and outputs on the east edge, in the order
# of 1.0's abstract (flow/c128/pins.tcl).
export PRE_IO_PLACEMENT_TCL = $(C128_DIR)/pins.tcl
export PIN_LEF = views/nleq.lef

# Spare cells
# Groups are made after the first global placement and before the chains are
# stitched, as in 1.3.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SPARE_DIR)/spare_cells.tcl
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 8
export SPARE_PLACE_DRIFT_UM = 10
export SPARE_PLACES = \
  update_i {u_update.early_i* u_update.delta_i*} 2 \
  update_q {u_update.early_q* u_update.delta_q*} 2 \
  update_write {u_update.adapt* u_update.k_g3*} 1 \
  coefficients {u_update.g_coef*} 2 \
  config {u_config_pipe.g_early* u_config_pipe.early_valid*} 1 \
  status {u_config_pipe.switch_dropped* u_config_pipe.bad_packet* u_config_pipe.frozen*} 1 \
  readback {u_output.g_readback* u_output.readback_valid*} 1 \
  output {u_output.m_axis_*} 1 \
  slicer0 {u_slicer0.s2_* u_slicer0.s3_*} 1 \
  slicer1 {u_slicer1.s2_* u_slicer1.s3_*} 1

# Clock tree
# The ten register-file clock gates come from synthesis. They leave the clock
# before the tree is built and are hung on its leaf nets after, each behind a
# BUFx8 of its own on the macro pin. The part stays LVT, so the repair step
# swaps no threshold.
export PRE_CTS_TCL = $(C128_DIR)/cts_gates_off.tcl
export POST_CTS_TCL = $(FAST_DIR)/cts_repair.tcl
export SRAM_CLOCK_GATES = 10
export VT_CAPS =
export VT_CTS_MARGIN = 0

# Global routing
# Release 1.0's layers and reserve, with a fifth of M6 held back instead of a
# quarter from global route on (flow/c128/global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(C128_DIR)/global_route.tcl
export C128_M6_ADJUSTMENT = 0.20

# Faults left by detailed routing
# Where detailed routing leaves a fault at a register-file pin, the nets within
# a micron of it are routed again, three rounds at most (flow/c128/drc_repair.tcl).
export POST_DETAIL_ROUTE_TCL = $(C128_DIR)/drc_repair.tcl
export DRC_REPAIR_REACH_UM = 1.0
export DRC_REPAIR_ROUNDS = 3
