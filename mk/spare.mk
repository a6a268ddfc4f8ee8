# Release 1.3: the grade's base layers with spare cells

# The grade's RTL, constraints and scripts, laid out afresh with spare groups in
# a flow variant of its own. The abstract is written whole, SLVT implants
# included, and the slot is held by sign-off's frozen table.
SPARE_BUILD := build/spare
SPARE_VARIANT := spare
SPARE_RESULTS := $(BUILD)/results/asap7/nleq/$(SPARE_VARIANT)
SPARE_LOGS := $(BUILD)/logs/asap7/nleq/$(SPARE_VARIANT)
SPARE_DESIGN := $(SPARE_BUILD)/design.json
SPARE_SCRIPTS := flow/scripts/units.tcl flow/scripts/vt_swap.tcl flow/scripts/scan_stitch.tcl \
  $(sort $(wildcard flow/fast/*.tcl)) $(sort $(wildcard flow/spare/*.tcl)) views/nleq.lef
SPARE_MAKE := $(MAKE) --no-print-directory \
  DESIGN_JSON=$(SPARE_DESIGN) FUNC_SDC=$(FAST_SDC) FLOW_VARIANT=$(SPARE_VARIANT) \
  LAYOUT_CONFIG=flow/spare/config.mk \
  LAYOUT_FILES="flow/config.mk flow/fast/config.mk flow/spare/config.mk $(SPARE_SCRIPTS)" \
  SYNTH_DIR=$(SPARE_BUILD)/synth STAMPS=$(SPARE_BUILD)/stamps STAGE_OUT=$(SPARE_BUILD) \
  VIEWS=$(SPARE_BUILD)/views PLACE_REPAIR_TCL=flow/fast/place_repair.tcl VIEW_VTS="LVT SLVT"

.PHONY: spare-design spare-synth spare-floorplan spare-place spare-cts spare-grt spare-route spare-eco \
  spare-final spare-views spare-check-floorplan spare-early spare-equiv spare-metrics spare-sram-report \
  spare-clock-report spare-classes spare-signoff

# Design description: the grade's patched RTL at 800 ps
spare-design: eco-rtl
	$(call stage,spare-design,$(ECO_DESIGN) $(FAST_SDC) flow/spare/config.mk scripts/eco_design.py,,$(SPARE_DESIGN),do-spare-design)

.PHONY: do-spare-design
do-spare-design:
	mkdir -p $(SPARE_BUILD)
	$(PYTHON) scripts/eco_design.py design.json --rtl $(ECO_RTL) --out $(SPARE_DESIGN) \
	  --period-ns 0.800 --flow-config flow/spare/config.mk --sdc $(FAST_SDC)

# Run a stage of the spare layout
spare-synth spare-floorplan spare-place spare-cts spare-grt spare-route spare-eco spare-final spare-views \
  spare-check-floorplan: spare-design
	$(SPARE_MAKE) $(patsubst spare-%,%,$@)

# Hold the placed constraints and taps to the grade's limits
spare-early: spare-place
	signoff run signoff/nleq_spare.toml --early $(SPARE_BUILD)/nleq_place.def --out build/signoff/spare-early -j 4

# Worst path of each class on the routed layout
spare-classes: spare-final
	mkdir -p $(SPARE_BUILD)/cones
	ODB=$(SPARE_RESULTS)/6_final.odb SPEF=$(SPARE_RESULTS)/6_final.spef SDC=$(FAST_SDC) \
	  REPORT=$(SPARE_BUILD)/cones/spare_800.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/slack_cones.tcl > $(SPARE_BUILD)/cones/spare_800.log \
	  || { tail -5 $(SPARE_BUILD)/cones/spare_800.log; exit 1; }
	grep -q '^CONES result written' $(SPARE_BUILD)/cones/spare_800.log
	cat $(SPARE_BUILD)/cones/spare_800.txt

# SRAM clock pins, read paths and input hold, each corner in a session of its own
spare-sram-report: spare-final
	mkdir -p $(SPARE_BUILD)/sram
	for corner in $(SRAM_REPORT_CORNERS); do \
	  ODB=$(SPARE_RESULTS)/6_final.odb CORNER=$$corner SDC=$(FAST_SDC) REPORT=$(SPARE_BUILD)/sram/$$corner.txt \
	    $(OPENROAD_EXE) -exit flow/scripts/sram_clock_report.tcl > $(SPARE_BUILD)/sram/$$corner.log \
	    || { tail -5 $(SPARE_BUILD)/sram/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(SPARE_BUILD)/sram/$(corner).txt)

# Clock tree figures
spare-clock-report: spare-final
	$(SPARE_MAKE) clock-report

# Prove the netlist, with scan_en low, equal to the patched RTL
# The spare flops have no partner in the RTL.
spare-equiv: spare-final
	$(EQUIV_SCRIPT) --odb $(SPARE_RESULTS)/6_final.odb --stages $(SPARE_BUILD)/synth/stages \
	  --design $(SPARE_DESIGN) --out $(SPARE_BUILD)/equiv

# Measured targets at 800 ps, with the block's power targets
spare-metrics: spare-final
	$(MAKE) --no-print-directory metrics METRICS=$(SPARE_BUILD)/metrics PERIOD_NS=0.800 FUNC_SDC=$(FAST_SDC) \
	  METRICS_LAYOUT=$(SPARE_RESULTS)/6_final.odb METRICS_NETLIST=$(SPARE_RESULTS)/6_final.v \
	  METRICS_SPEF=$(SPARE_RESULTS)/6_final.spef SCAN_ORDER=$(SPARE_RESULTS)/scan_chains_leaf.txt POWER_TARGETS=block

# Sign-off and the project's own measurements
spare-signoff:
	$(MAKE) --no-print-directory spare-final spare-views
	status=0; \
	signoff run signoff/nleq_spare.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory spare-equiv || status=1; \
	$(MAKE) --no-print-directory spare-sram-report || status=1; \
	$(FOUR_STATE_SCRIPT) --rtl $(ECO_RTL) || status=1; \
	$(MAKE) --no-print-directory spare-metrics || status=1; \
	exit $$status
