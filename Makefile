# nleq build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
NUM_CORES := 8
PYTHON ?= python3

# The open build of OpenROAD draws pictures and checks the floorplan
OPENROAD ?= openroad

BUILD ?= build/flow

# Design, constraints, layout settings and build folders of release 1.0
# A speed grade runs the same targets with these set on make's command line.
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC ?= constraints/nleq_func.sdc
SHIFT_SDC := constraints/nleq_shift.sdc
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_FILES ?= flow/config.mk
FLOW_VARIANT ?= base
SYNTH_DIR ?= $(BUILD)/synth
RESULTS := $(BUILD)/results/asap7/nleq/$(FLOW_VARIANT)
LOGS := $(BUILD)/logs/asap7/nleq/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/asap7/nleq/$(FLOW_VARIANT)
STAMPS ?= $(BUILD)/stamps
VIEWS ?= $(BUILD)/views
STAGE_OUT ?= $(BUILD)
PLACE_REPAIR_TCL ?= flow/scripts/place_repair.tcl
VIEW_VTS ?= LVT
mode_sdc = $$([ $(1) = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC))

# Shared scripts that read the macros' views, run through a variant's prelude
# where its macros differ from 1.0's. $(1) is the script.
MACRO_PRELUDE ?=
layout_script = $(if $(MACRO_PRELUDE),SHARED_SCRIPT=$(1) $(OPENROAD_EXE) -exit $(MACRO_PRELUDE),$(OPENROAD_EXE) -exit $(1))
open_script = $(if $(MACRO_PRELUDE),SHARED_SCRIPT=$(1) $(OPENROAD) -exit $(MACRO_PRELUDE),$(OPENROAD) -exit $(1))

# Layout flow, which runs each step it is given whatever the dates of its files
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  WORK_HOME=$(abspath $(BUILD)) \
  NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/nleq.v)

# Run a stage only when the content of its inputs has changed
# $(1) stage, $(2) input files, $(3) settings, $(4) outputs, $(5) recipe target.
# The stamp holds the hash of the inputs and settings that the outputs came from.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && ls $(4) >/dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, outputs kept"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(STAMPS)/$(1); \
	  $(MAKE) --no-print-directory $(5) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# Write a stage's database as DEF and report its timing and area in both modes
# $(1) database stem, $(2) stage name.
define save_stage
	ODB=$(RESULTS)/$(1).odb DEF=$(STAGE_OUT)/nleq_$(2).def \
	  $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl
	for mode in func shift; do \
	  ODB=$(RESULTS)/$(1).odb STAGE=$(2) MODE=$$mode SDC=$(call mode_sdc,$$mode) \
	    REPORT=$(STAGE_OUT)/nleq_$(2)_$${mode}_paths.txt \
	    $(call layout_script,flow/scripts/stage_report.tcl) > $(STAGE_OUT)/nleq_$(2)_$${mode}.log \
	    || { tail -5 $(STAGE_OUT)/nleq_$(2)_$${mode}.log; exit 1; }; \
	done
	grep -h '^FIGURE' $(STAGE_OUT)/nleq_$(2)_func.log $(STAGE_OUT)/nleq_$(2)_shift.log | sort -u -k2,2 \
	  | tee $(STAGE_OUT)/nleq_$(2)_figures.txt
endef

.PHONY: all synth floorplan place cts grt route eco final gds views clock-report picture layout-image \
  check-floorplan signoff clean-flow
all: picture

# Synthesis
SYNTH_EXTRA ?=
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_TCL) $(SYNTH_EXTRA) tools/tools.mk
SYNTH_SETTINGS := $(shell $(SYNTH_EXE) --version 2>/dev/null)
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$(SYNTH_DIR)/nleq.v,do-synth)

.PHONY: do-synth
do-synth:
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_EXE) $(SYNTH_TCL) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(SYNTH_DIR)/results.txt
	@head -12 $(SYNTH_DIR)/stage_slack.txt

# Settings and scripts that every layout stage reads
LAYOUT_COMMON := $(LAYOUT_FILES) tools/tools.mk flow/scripts/layer_rc.tcl flow/scripts/write_def.tcl \
  flow/scripts/stage_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
LAYOUT_SETTINGS := $(shell $(OPENROAD_EXE) --version 2>/dev/null | head -1) $(NUM_CORES)

# Floorplan: netlist, outline, scan flops, macros, taps and power grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/nleq.v $(LAYOUT_COMMON) flow/floorplan.mk \
  flow/scripts/floorplan.tcl flow/scripts/dont_use.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/macros.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl \
  flow/scripts/fastroute.tcl
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/2_floorplan.odb $(STAGE_OUT)/nleq_floorplan.def,do-floorplan)

.PHONY: do-floorplan
do-floorplan:
	$(ORFS) do-yosys do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(STAGE_OUT)/nleq_floorplan.def \
	  $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl

# Placement: scan chains, pins, global placement and setup repair at the slow corner
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(LAYOUT_COMMON) \
  flow/floorplan.mk flow/place.mk flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl \
  flow/scripts/dont_use.tcl $(PLACE_REPAIR_TCL) flow/scripts/report_timing.tcl \
  flow/scripts/check_place.tcl $(SHIFT_SDC)
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/3_place.odb $(STAGE_OUT)/nleq_place.def $(STAGE_OUT)/scan_chains.txt,do-place)

.PHONY: do-place
do-place:
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(abspath $(PLACE_REPAIR_TCL)) RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(RESULTS)/3_6_place_repair.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/scan_chains.txt $(STAGE_OUT)/scan_chains.txt
	$(call save_stage,3_place,place)
	ODB=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) REPORT=$(STAGE_OUT)/place_timing.txt \
	  $(call layout_script,flow/scripts/report_timing.tcl)
	@grep -E "^(wns|tns|cells|area)" $(STAGE_OUT)/place_timing.txt
	for mode in func shift; do \
	  ODB=$(RESULTS)/3_place.odb SDC=$(call mode_sdc,$$mode) MODE=$$mode \
	    $(call layout_script,flow/scripts/check_place.tcl); \
	done

# Clock tree, then setup and hold repair against the port budgets of the tree:
# first in the functional mode, then, in a session of its own, in the shift
# mode, where scan_en is timed as data. TREE_FILES names a variant's own tree
# scripts, which only this stage and the later ones read.
TREE_FILES ?=
CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(LAYOUT_COMMON) \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/scripts/cts_macros_off.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/cts_shift_repair.tcl flow/scripts/dont_use.tcl $(TREE_FILES)
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(STAGE_OUT)/nleq_cts.def,do-cts)

.PHONY: do-cts
do-cts:
	$(ORFS) do-cts
	rm -f $(RESULTS)/4_2_cts_shift.odb
	cp $(SHIFT_SDC) $(RESULTS)/4_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/cts_shift_repair.tcl) RUN_LOG_NAME_STEM=4_2_cts_shift
	grep '^SHIFT' $(LOGS)/4_2_cts_shift.log | tee $(STAGE_OUT)/nleq_cts_shift_figures.txt
	cp $(RESULTS)/4_2_cts_shift.odb $(RESULTS)/4_cts.odb
	$(call save_stage,4_cts,cts)

# Global route, with repair on routed wires
GRT_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(LAYOUT_COMMON) flow/scripts/clock_ndr.tcl \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk
grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/5_1_grt.odb $(STAGE_OUT)/nleq_grt.def,do-grt)

.PHONY: do-grt
do-grt:
	$(ORFS) do-5_1_grt
	$(call save_stage,5_1_grt,grt)

# Detailed route, antennas and fill cells
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(LAYOUT_COMMON) flow/scripts/decap.tcl \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk flow/route.mk
route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/5_route.odb $(STAGE_OUT)/nleq_route.def,do-route)

.PHONY: do-route
do-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,5_route,route)

# Timing ECO, which repairs setup, hold, slew and load on the extracted routes,
# first in the functional mode, then in the shift mode, each in a session of
# its own. Where nothing misses, 5_eco.odb is a copy of its start, the routed
# database unless a variant puts a stage of its own between them.
ECO_START ?= 5_route
ECO_AFTER ?= route
ECO_INPUTS = $(RESULTS)/$(ECO_START).odb $(RESULTS)/5_route.sdc $(LAYOUT_COMMON) \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk flow/route.mk \
  flow/scripts/dont_use.tcl flow/scripts/eco.tcl
eco: $(ECO_AFTER)
	$(call stage,eco,$(ECO_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/5_eco.odb,do-eco)

.PHONY: do-eco
do-eco:
	rm -f $(RESULTS)/5_4_eco_func.odb $(RESULTS)/5_eco.odb $(STAGE_OUT)/nleq_eco_figures.txt
	cp $(FUNC_SDC) $(RESULTS)/eco_func.sdc
	cp $(SHIFT_SDC) $(RESULTS)/eco_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_func \
	  ECO_MODE=func ECO_IN=$(ECO_START).odb ECO_OUT=5_4_eco_func.odb
	grep '^ECO' $(LOGS)/5_4_eco_func.log | tee -a $(STAGE_OUT)/nleq_eco_figures.txt
	grep -q '^ECO func result' $(LOGS)/5_4_eco_func.log
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco_shift \
	  ECO_MODE=shift ECO_IN=5_4_eco_func.odb ECO_OUT=5_eco.odb
	grep '^ECO' $(LOGS)/5_5_eco_shift.log | tee -a $(STAGE_OUT)/nleq_eco_figures.txt
	grep -q '^ECO shift result' $(LOGS)/5_5_eco_shift.log
	test -f $(RESULTS)/5_eco.odb

# Final database, DEF, netlist and the merged GDS
# The finish steps start from the ECO's database. Without metal fill the flow's
# own first finish step only copies 5_route.odb, so that copy is made here.
FINAL_START ?= 5_eco
FINAL_AFTER ?= eco
FINAL_INPUTS = $(RESULTS)/$(FINAL_START).odb $(RESULTS)/5_route.sdc $(LAYOUT_COMMON) \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk flow/route.mk flow/finish.mk
final: $(FINAL_AFTER)
	$(call stage,final,$(FINAL_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds,do-final)
gds: final

.PHONY: do-final
do-final:
	cp $(RESULTS)/$(FINAL_START).odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(ORFS) do-gds
	$(call save_stage,6_final,final)

# Hand-off views: GDS, LEF abstract, Liberty, netlist, SPEF and SDC
# Each corner is written in a session of its own. The view constraints leave out
# set_driving_cell, which the timing model would count into every arc.
# LEF_DROP_LAYERS takes layers out of the abstract's obstructions.
VIEW_CORNERS := ss tt ff
VIEW_OUTPUTS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/nleq_$(corner).lib $(VIEWS)/nleq_$(corner).spef) \
  $(VIEWS)/nleq.gds $(VIEWS)/nleq.lef $(VIEWS)/nleq.v $(VIEWS)/nleq_func.sdc $(VIEWS)/nleq_shift.sdc
VIEW_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(LAYOUT_COMMON) \
  flow/scripts/views.tcl flow/scripts/views_sdc.tcl scripts/view_header.py
views: final
	$(call stage,views,$(VIEW_INPUTS),$(LAYOUT_SETTINGS),$(VIEW_OUTPUTS),do-views)

.PHONY: do-views
do-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS)/nleq_func_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) VIEW_CORNER=$$corner \
	    $(call layout_script,flow/scripts/views.tcl) > $(VIEWS)/views_$$corner.log \
	    || { tail -5 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_VTS="$(VIEW_VTS)" SDC=$(call mode_sdc,$$mode) \
	    $(call layout_script,flow/scripts/views_sdc.tcl) > $(VIEWS)/views_$$mode.log \
	    || { tail -5 $(VIEWS)/views_$$mode.log; exit 1; }; \
	done
	$(if $(LEF_DROP_LAYERS),$(PYTHON) scripts/lef_drop_layers.py $(VIEWS)/nleq.lef --layers $(LEF_DROP_LAYERS))
	cp $(RESULTS)/6_final.gds $(VIEWS)/nleq.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/nleq.v
	for view in $(COMMITTED_VIEWS); do \
	  $(PYTHON) scripts/view_header.py $(VIEWS)/$$view || exit 1; \
	done
	grep -h '^Views:' $(VIEWS)/views_*.log

# Views kept in the repository: views/ holds copies of these, and sign-off
# checks that they equal the ones just built. views-update copies them there
# and writes the integration notes' pin table from the abstract.
COMMITTED_VIEWS := nleq.lef nleq_ss.lib nleq_tt.lib nleq_ff.lib nleq_func.sdc nleq_shift.sdc
.PHONY: views-update
views-update: views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	$(PYTHON) scripts/lef_pin_table.py views/nleq.lef --out doc/pins.rst

# Clock tree figures of the final database, each corner in a session of its own
CLOCK_CORNERS := SS TT FF
clock-report: final
	for corner in $(CLOCK_CORNERS); do \
	  ODB=$(RESULTS)/6_final.odb CORNER=$$corner SDC=$(FUNC_SDC) REPORT=$(STAGE_OUT)/clock_$$corner.txt \
	    $(call layout_script,flow/scripts/clock_report.tcl) > $(STAGE_OUT)/clock_$$corner.log \
	    || { tail -5 $(STAGE_OUT)/clock_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(CLOCK_CORNERS),$(STAGE_OUT)/clock_$(corner).txt)

# Picture of the placed design
picture: place
	$(call stage,picture,$(STAGE_OUT)/nleq_place.def flow/scripts/picture.tcl,,$(STAGE_OUT)/nleq_place.png,do-picture)

.PHONY: do-picture
do-picture:
	DEF=$(STAGE_OUT)/nleq_place.def IMAGE=$(STAGE_OUT)/nleq_place.png QT_QPA_PLATFORM=offscreen \
	  $(call open_script,flow/scripts/picture.tcl)

# Picture of the routed design for the README
layout-image: final
	mkdir -p doc/images
	DEF=$(RESULTS)/6_final.def IMAGE=doc/images/nleq_layout.png IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(call open_script,flow/scripts/picture.tcl)

# Floorplan targets of the placed design
check-floorplan: place
	DEF=$(STAGE_OUT)/nleq_place.def CONFIG="$(filter %.mk,$(LAYOUT_FILES))" $(call open_script,scripts/check_floorplan.tcl)

# Sign-off: the whole layout and views from their sources, every check, then
# the project's own measurements, which run even where sign-off fails. Release
# 1.0 comes first, then the ECO of release 1.1 on its database (mk/eco.mk),
# then the 1.25 GHz grade of release 1.2 (mk/fast.mk), then release 1.3's
# spare layout (mk/spare.mk) and the metal-only change on it (mk/metal.mk),
# the 128-context part of release 1.4 (mk/c128.mk), nleq_lp of release 1.5
# (mk/lp.mk), and last nleq_lp_spare (mk/lp_spare.mk) and nleq_lp_metal
# (mk/lp_metal.mk), both with release 1.8's slicer mend.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) --no-print-directory final views
	status=0; \
	signoff run signoff/nleq.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory metrics || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory fast-signoff || status=1; \
	$(MAKE) --no-print-directory spare-signoff || status=1; \
	$(MAKE) --no-print-directory metal-signoff || status=1; \
	$(MAKE) --no-print-directory c128-signoff || status=1; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	$(MAKE) --no-print-directory lp-spare-signoff || status=1; \
	$(MAKE) --no-print-directory lp-metal-signoff || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# Checks and measurements kept in their own files
include $(sort $(wildcard mk/*.mk))
