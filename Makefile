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
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/nleq_func.sdc
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results/asap7/nleq/base
STAMPS := $(BUILD)/stamps

# Layout flow, which runs each step it is given whatever the dates of its files
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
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

.PHONY: all synth floorplan place picture check-floorplan clean-flow
all: picture

# Synthesis
SYNTH_INPUTS := design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_TCL) tools/tools.mk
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

# Floorplan: netlist, outline, macros, taps and power grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/nleq.v $(FUNC_SDC) flow/config.mk tools/tools.mk \
  flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/tapcell.tcl \
  flow/scripts/pdn.tcl flow/scripts/layer_rc.tcl flow/scripts/dont_use.tcl flow/scripts/write_def.tcl
LAYOUT_SETTINGS := $(shell $(OPENROAD_EXE) --version 2>/dev/null | head -1) $(NUM_CORES)
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/2_floorplan.odb $(BUILD)/nleq_floorplan.def,do-floorplan)

.PHONY: do-floorplan
do-floorplan:
	$(ORFS) do-yosys do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(BUILD)/nleq_floorplan.def \
	  $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl

# Placement: pins, global placement, repair and timing at the slow corner
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FUNC_SDC) \
  flow/config.mk tools/tools.mk flow/scripts/pins.tcl flow/scripts/layer_rc.tcl flow/scripts/dont_use.tcl \
  flow/scripts/repair_setup.tcl flow/scripts/write_def.tcl flow/scripts/report_timing.tcl \
  flow/scripts/check_place.tcl constraints/nleq_shift.sdc
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/3_6_place_repair_setup.odb $(BUILD)/nleq_place.def,do-place)

.PHONY: do-place
do-place:
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/repair_setup.tcl) RUN_LOG_NAME_STEM=3_6_place_repair_setup
	ODB=$(RESULTS)/3_6_place_repair_setup.odb DEF=$(BUILD)/nleq_place.def \
	  $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl
	ODB=$(RESULTS)/3_6_place_repair_setup.odb SDC=$(FUNC_SDC) REPORT=$(BUILD)/place_timing.txt \
	  $(OPENROAD_EXE) -exit flow/scripts/report_timing.tcl
	@grep -E "^(wns|tns|cells|area)" $(BUILD)/place_timing.txt
	for mode in func shift; do \
	  ODB=$(RESULTS)/3_6_place_repair_setup.odb SDC=constraints/nleq_$$mode.sdc MODE=$$mode \
	    $(OPENROAD_EXE) -exit flow/scripts/check_place.tcl; \
	done

# Picture of the placed design
picture: place
	$(call stage,picture,$(BUILD)/nleq_place.def flow/scripts/picture.tcl,,$(BUILD)/nleq_place.png,do-picture)

.PHONY: do-picture
do-picture:
	DEF=$(BUILD)/nleq_place.def IMAGE=$(BUILD)/nleq_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/scripts/picture.tcl

# Floorplan targets of the placed design
check-floorplan: place
	DEF=$(BUILD)/nleq_place.def CONFIG=flow/config.mk $(OPENROAD) -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)
