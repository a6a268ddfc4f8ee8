# Layout settings for nleq

# Design
export DESIGN_NAME = nleq
export DESIGN_NICKNAME = nleq
export PLATFORM = asap7
export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

# Netlist and constraints
# Synthesis runs ahead of the flow and hands over its netlist. The flow reads the
# same constraint files as sign-off: the functional ones in every step, and the
# shift-mode ones, where scan_en is timed as data, in the shift repair after the
# tree and in the ECO. FUNC_SDC_FILE names the functional file for the steps
# that read the constraints again once the clock tree stands.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/nleq.v
export SDC_FILE = $(PROJECT_DIR)/constraints/nleq_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# Cells: LVT only, flops that have a scan twin
# Synthesis bars the scan flops itself. Here they stay free, so that repair may
# size the SDFH flops that the scan swap puts in.
export ASAP7_USE_VT = LVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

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

# Wire values for every step
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/scripts/layer_rc.tcl

# Routing layers
# Signals may use M1 to M7 and M8 and M9 carry power only. M1 holds the cells'
# own pins and the rails, so routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Settings of each stage
include $(LAYOUT_DIR)/floorplan.mk
include $(LAYOUT_DIR)/place.mk
include $(LAYOUT_DIR)/cts.mk
include $(LAYOUT_DIR)/grt.mk
include $(LAYOUT_DIR)/route.mk
include $(LAYOUT_DIR)/finish.mk
