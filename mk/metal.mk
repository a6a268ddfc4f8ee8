# Release 1.3: coefficient clip flags as a metal-only change on the spare layout

# The clip patch goes onto a copy of the RTL, the model, the tests and the
# testbench after the SRAM clock-gating patch. The change is mapped onto the
# spare cells of nleq_spare's routed database, and only its nets are routed.
METAL_PATCH := eco/coefficient_clip_flag.patch
METAL_BUILD := build/metal
METAL_RTL := $(METAL_BUILD)/rtl
METAL_DESIGN := $(METAL_BUILD)/nleq_metal.json
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_VARIANT := metal
METAL_RESULTS := $(BUILD)/results/asap7/nleq/$(METAL_VARIANT)
METAL_LOGS := $(BUILD)/logs/asap7/nleq/$(METAL_VARIANT)
METAL_REPORTS := $(BUILD)/reports/asap7/nleq/$(METAL_VARIANT)
METAL_VIEWS := $(METAL_BUILD)/views
METAL_ORFS := $(ORFS) DESIGN_CONFIG=$(abspath flow/spare/config.mk) FLOW_VARIANT=$(METAL_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(SPARE_BUILD)/synth/nleq.v)
METAL_SOURCES := $(RTL_SOURCES) $(sort $(wildcard model/*.py tests/cases/* tb/*.sv)) design.json

.PHONY: metal-rtl metal-synth metal-taps metal-eco metal-final metal-views metal-views-update metal-equiv \
  metal-masks metal-classes metal-tap-slack metal-sram-report metal-metrics metal-layout-image metal-signoff ci-metal

# Patched RTL, model, tests and testbench
metal-rtl:
	$(call stage,metal-rtl,$(METAL_SOURCES) $(ECO_PATCH) $(METAL_PATCH) scripts/eco_design.py,,$(METAL_DESIGN),do-metal-rtl)

.PHONY: do-metal-rtl
do-metal-rtl:
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/model $(METAL_BUILD)/tests $(METAL_BUILD)/tb $(METAL_BUILD)/design.json
	mkdir -p $(METAL_BUILD)
	cp -r rtl model tests tb design.json $(METAL_BUILD)/
	patch -d $(METAL_BUILD) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(METAL_BUILD) -p1 --forward --no-backup-if-mismatch < $(METAL_PATCH)
	$(PYTHON) scripts/eco_design.py $(METAL_BUILD)/design.json --rtl $(METAL_RTL) --out $(METAL_DESIGN) \
	  --period-ns 0.800 --flow-config flow/spare/config.mk --sdc $(FAST_SDC) --bench-root $(METAL_BUILD)

# Synthesis of the patched RTL, the reference of the change's equivalence checks
metal-synth: metal-rtl
	$(call stage,metal-synth,$(METAL_DESIGN) $(METAL_PATCH) $(FAST_SDC) $(SYNTH_TCL) tools/tools.mk,$(SYNTH_SETTINGS),$(METAL_SYNTH_DIR)/nleq.v,do-metal-synth)

.PHONY: do-metal-synth
do-metal-synth:
	rm -rf $(METAL_SYNTH_DIR)
	mkdir -p $(METAL_SYNTH_DIR)
	$(SYNTH_EXE) $(SYNTH_TCL) $(METAL_SYNTH_DIR) $(FAST_SDC) \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))') \
	  2>&1 | tee $(METAL_SYNTH_DIR)/synth.log
	@grep -E "^(cells|registers|area|worst slack)" $(METAL_SYNTH_DIR)/results.txt

# Nets of the spare layout that carry the change's inputs, found by their function
TAP_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_*.lib*)) \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib
TAP_PINS := 'old_status17=u_output.g_readback[0].word[17]$$_DFF_P_/D' \
  'old_status18=u_output.g_readback[0].word[18]$$_DFF_P_/D'
metal-taps: spare-final
	$(call stage,metal-taps,$(SPARE_RESULTS)/6_final.v scripts/find_taps.py scripts/gate_netlist.py,$(TAP_PINS),$(METAL_BUILD)/taps.txt,do-metal-taps)

.PHONY: do-metal-taps
do-metal-taps:
	mkdir -p $(METAL_BUILD)
	$(PYTHON) scripts/find_taps.py $(SPARE_RESULTS)/6_final.v --liberty $(TAP_LIBS) --pins $(TAP_PINS) \
	  --out $(METAL_BUILD)/taps.txt

# Map the change onto the spares and route its nets
METAL_ECO_INPUTS = $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/5_route.sdc $(METAL_BUILD)/taps.txt \
  flow/metal/metal_eco.tcl $(LAYOUT_COMMON) flow/spare/config.mk flow/fast/config.mk
metal-eco: metal-taps
	$(call stage,metal-eco,$(METAL_ECO_INPUTS),$(LAYOUT_SETTINGS),$(METAL_RESULTS)/metal_1_eco.odb $(METAL_BUILD)/register_map.txt,do-metal-eco)

.PHONY: do-metal-eco
do-metal-eco:
	rm -rf $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	mkdir -p $(METAL_RESULTS)
	cp $(SPARE_RESULTS)/6_final.odb $(METAL_RESULTS)/metal_0_start.odb
	cp $(SPARE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(FAST_SDC) $(METAL_RESULTS)/eco_func.sdc
	$(METAL_ORFS) run RUN_SCRIPT=$(abspath flow/metal/metal_eco.tcl) RUN_LOG_NAME_STEM=metal_1_eco \
	  ECO_IN=metal_0_start.odb ECO_OUT=metal_1_eco.odb TAPS=$(abspath $(METAL_BUILD)/taps.txt)
	grep '^ECO' $(METAL_LOGS)/metal_1_eco.log > $(METAL_BUILD)/eco_figures.txt
	cp $(METAL_RESULTS)/register_map.txt $(METAL_BUILD)/register_map.txt
	grep -q '^ECO metal result routed$$' $(METAL_LOGS)/metal_1_eco.log

# Final database, DEF, netlist, parasitics and the merged GDS
METAL_FINAL_INPUTS = $(METAL_RESULTS)/metal_1_eco.odb $(LAYOUT_COMMON) flow/spare/config.mk flow/fast/config.mk \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk flow/route.mk flow/finish.mk
metal-final: metal-eco
	$(call stage,metal-final,$(METAL_FINAL_INPUTS),$(LAYOUT_SETTINGS),$(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds,do-metal-final)

.PHONY: do-metal-final
do-metal-final:
	cp $(METAL_RESULTS)/metal_1_eco.odb $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(METAL_ORFS) do-gds
	$(MAKE) --no-print-directory save-metal-stage FUNC_SDC=$(FAST_SDC)

.PHONY: save-metal-stage
save-metal-stage:
	$(call save_stage,../$(METAL_VARIANT)/6_final,metal_final)

# Hand-off views, by the same recipe as the other layouts
METAL_VIEW_INPUTS = $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.v \
  $(LAYOUT_COMMON) flow/scripts/views.tcl flow/scripts/views_sdc.tcl scripts/view_header.py
metal-views: metal-final
	$(call stage,metal-views,$(METAL_VIEW_INPUTS),$(LAYOUT_SETTINGS),$(subst $(VIEWS)/,$(METAL_VIEWS)/,$(VIEW_OUTPUTS)),do-metal-views)

.PHONY: do-metal-views
do-metal-views:
	$(MAKE) --no-print-directory do-views RESULTS=$(METAL_RESULTS) VIEWS=$(METAL_VIEWS) FUNC_SDC=$(FAST_SDC) \
	  VIEW_VTS="LVT SLVT"

# Views of 1.3 kept in views/1.3, the abstract written whole
METAL_COMMITTED_VIEWS := nleq.lef nleq_ss.lib nleq_tt.lib nleq_ff.lib nleq_func.sdc nleq_shift.sdc
metal-views-update: metal-views
	mkdir -p views/1.3
	cp $(addprefix $(METAL_VIEWS)/,$(METAL_COMMITTED_VIEWS)) views/1.3/

# Worst path of each class on the changed layout
metal-classes: metal-final
	mkdir -p $(METAL_BUILD)/cones
	ODB=$(METAL_RESULTS)/6_final.odb SPEF=$(METAL_RESULTS)/6_final.spef SDC=$(FAST_SDC) \
	  REPORT=$(METAL_BUILD)/cones/metal_800.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/slack_cones.tcl > $(METAL_BUILD)/cones/metal_800.log \
	  || { tail -5 $(METAL_BUILD)/cones/metal_800.log; exit 1; }
	grep -q '^CONES result written' $(METAL_BUILD)/cones/metal_800.log
	cat $(METAL_BUILD)/cones/metal_800.txt

# Setup slack at SS through each tap and at each new or rewired endpoint,
# before the change on nleq_spare and after it, on the extracted wires
METAL_ENDPOINTS := spare_10_sdfh_0 spare_10_sdfh_1 u_output.g_readback[0].word[17]$$_DFF_P_ \
  u_output.g_readback[0].word[18]$$_DFF_P_
metal-tap-slack: metal-final
	mkdir -p $(METAL_BUILD)/taps
	for design in $(SPARE_VARIANT) $(METAL_VARIANT); do \
	  ODB=$(BUILD)/results/asap7/nleq/$$design/6_final.odb SPEF=$(BUILD)/results/asap7/nleq/$$design/6_final.spef \
	    SDC=$(FAST_SDC) TAPS=$(METAL_BUILD)/taps.txt ENDPOINTS='$(METAL_ENDPOINTS)' \
	    LAYOUT_DIR=$(abspath flow) REPORT=$(METAL_BUILD)/taps/$$design.txt \
	    $(OPENROAD_EXE) -exit flow/metal/tap_slack.tcl > $(METAL_BUILD)/taps/$$design.log \
	    || { tail -5 $(METAL_BUILD)/taps/$$design.log; exit 1; }; \
	done
	paste $(METAL_BUILD)/taps/$(SPARE_VARIANT).txt $(METAL_BUILD)/taps/$(METAL_VARIANT).txt

# Prove the changed netlist, with scan_en low, equal to the patched RTL
# The flag flops keep their spare names in the layout. The check reads them
# under the names of their RTL registers, which the ECO writes.
metal-equiv: metal-synth metal-final
	$(EQUIV_SCRIPT) --odb $(METAL_RESULTS)/6_final.odb --stages $(METAL_SYNTH_DIR)/stages \
	  --design $(METAL_DESIGN) --register-map $(METAL_BUILD)/register_map.txt --out $(METAL_BUILD)/equiv

# SRAM clock pins, read paths and input hold, each corner in a session of its own
metal-sram-report: metal-final
	mkdir -p $(METAL_BUILD)/sram
	for corner in $(SRAM_REPORT_CORNERS); do \
	  ODB=$(METAL_RESULTS)/6_final.odb CORNER=$$corner SDC=$(FAST_SDC) REPORT=$(METAL_BUILD)/sram/$$corner.txt \
	    $(OPENROAD_EXE) -exit flow/scripts/sram_clock_report.tcl > $(METAL_BUILD)/sram/$$corner.log \
	    || { tail -5 $(METAL_BUILD)/sram/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(METAL_BUILD)/sram/$(corner).txt)

# Measured targets at 800 ps, with the block's power targets
# The power runs read the patched cases, since the change alters some readbacks.
metal-metrics: metal-final
	$(MAKE) --no-print-directory metrics METRICS=$(METAL_BUILD)/metrics PERIOD_NS=0.800 FUNC_SDC=$(FAST_SDC) \
	  METRICS_LAYOUT=$(METAL_RESULTS)/6_final.odb METRICS_NETLIST=$(METAL_RESULTS)/6_final.v \
	  METRICS_SPEF=$(METAL_RESULTS)/6_final.spef SCAN_ORDER=$(SPARE_RESULTS)/scan_chains_leaf.txt POWER_TARGETS=block

# Picture of the changed layout with the spare groups marked, drawn from the GDS
# by a Python that has the klayout module
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
metal-layout-image: metal-final
	mkdir -p doc/images
	$(KLAYOUT_PYTHON) scripts/mark_spares.py --gds $(METAL_RESULTS)/6_final.gds --def $(METAL_RESULTS)/6_final.def \
	  --layers $(ASAP7)/KLayout/asap7.lyp --image doc/images/nleq_metal_layout.png --width 800

# Masks of the change against nleq_spare's, each merged before the comparison
# Sign-off's frozen table counts every via that touches a held layer, and each
# new V1 cut of the change sits in a VIA12 whose M1 enclosure lies inside a
# cell pin, so this comparison judges the held masks themselves.
METAL_MASKS := V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
METAL_HELD_MASKS := M1 V7 M8 V8 M9
metal-masks: metal-final
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(SPARE_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
	  --layers $(ASAP7)/KLayout/asap7.lyp --compare $(METAL_MASKS) --hold $(METAL_HELD_MASKS) \
	  --out $(METAL_BUILD)/masks.txt

# Sign-off and the project's own measurements
metal-signoff:
	$(MAKE) --no-print-directory metal-synth metal-final metal-views
	status=0; \
	signoff run signoff/nleq_metal.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-equiv || status=1; \
	$(MAKE) --no-print-directory metal-masks || status=1; \
	$(MAKE) --no-print-directory metal-sram-report || status=1; \
	$(FOUR_STATE_SCRIPT) --rtl $(METAL_RTL) || status=1; \
	$(MAKE) --no-print-directory metal-metrics || status=1; \
	exit $$status

# Testbench on the patched design, for every landing
ci-metal: metal-rtl
	signoff run signoff/nleq_metal.toml --only lock,design,bench --out build/signoff/ci-metal -j 8
