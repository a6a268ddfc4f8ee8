# Layout settings for the 1.25 GHz grade

# Base settings
# Outline, pins, macros, grid, scan and routing layers are 1.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export FAST_DIR := $(LAYOUT_DIR)/fast

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/fast/synth/nleq.v
export SDC_FILE = $(PROJECT_DIR)/constraints/nleq_fast_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# Cells: LVT and SLVT
# The flow's own repairs keep to LVT, so that hold buffers, tree cells and
# upsized cells stay LVT. SLVT comes only from flow/scripts/vt_swap.tcl, within
# the caps of each unit.
export ASAP7_USE_VT = LVT SLVT
override export DONT_USE_CELLS += *_ASAP7_75t_SL
export SKIP_VT_SWAP = 1

# Threshold swaps
# Caps are 1.25 times the cells of each unit in negative-slack cones when 1.1's
# routed layout is timed at 800 ps (doc/specification.rst). Units not named,
# the tree and the hold buffers get no SLVT.
export VT_CAPS = u_basis0 200 u_basis1 100 u_combiner0 1860 u_combiner1 1280 \
                 u_config_pipe 20 u_context_bank 20 u_flag_pipe 10 u_history 20 \
                 u_input_parser 20 u_output 10 u_slicer0 1730 u_slicer1 1660 \
                 u_update 2990 u_window 160
export VT_PLACE_MARGIN = 20
export VT_CTS_MARGIN = 10

# Placement repair
export PLACE_REPAIR_TCL = $(FAST_DIR)/place_repair.tcl

# Clock tree
# The seven SRAM clock gates come from synthesis. They leave the clock before
# the tree is built and are hung on its leaf nets after, each behind a BUFx8 of
# its own on the macro pin.
export PRE_CTS_TCL = $(FAST_DIR)/cts_gates_off.tcl
export POST_CTS_TCL = $(FAST_DIR)/cts_repair.tcl

# Placement guides
# Lane 1's combiner stays east of the south context SRAM, and logic keeps back
# from the context SRAMs' pin sides (flow/fast/place_guides.tcl).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FAST_DIR)/place_guides.tcl
export COMBINER_REGION_GAP = 2.0
export COMBINER_REGION_DENSITY = 0.5
export PIN_CHANNEL_UM = 3.0

# Pins
# Every port goes where 1.0's abstract has it (flow/fast/pins.tcl).
export PRE_IO_PLACEMENT_TCL = $(FAST_DIR)/pins.tcl
export PIN_LEF = views/nleq.lef
