# Release 1.2: the 1.25 GHz grade, laid out afresh in 1.0's outline

# The grade is 1.1's RTL, laid out by the same targets as 1.0 in a flow
# variant of its own, with its own constraints, settings and build folders.
# Its abstract must equal 1.0's. The SLVT implant layers leave its obstructions,
# which block every metal layer over the whole outline anyway.
FAST_BUILD := build/fast
FAST_VARIANT := fast
FAST_RESULTS := $(BUILD)/results/asap7/nleq/$(FAST_VARIANT)
FAST_LOGS := $(BUILD)/logs/asap7/nleq/$(FAST_VARIANT)
FAST_SDC := constraints/nleq_fast_func.sdc
FAST_DESIGN := $(FAST_BUILD)/design.json
FAST_SCRIPTS := flow/scripts/units.tcl flow/scripts/vt_swap.tcl \
  $(sort $(wildcard flow/fast/*.tcl)) views/nleq.lef scripts/lef_drop_layers.py
FAST_MAKE := $(MAKE) --no-print-directory \
  DESIGN_JSON=$(FAST_DESIGN) FUNC_SDC=$(FAST_SDC) FLOW_VARIANT=$(FAST_VARIANT) \
  LAYOUT_CONFIG=flow/fast/config.mk LAYOUT_FILES="flow/config.mk flow/fast/config.mk $(FAST_SCRIPTS)" \
  SYNTH_DIR=$(FAST_BUILD)/synth STAMPS=$(FAST_BUILD)/stamps STAGE_OUT=$(FAST_BUILD) \
  VIEWS=$(FAST_BUILD)/views PLACE_REPAIR_TCL=flow/fast/place_repair.tcl LEF_DROP_LAYERS="SLVTN SLVTP" \
  VIEW_VTS="LVT SLVT"

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-grt fast-route fast-eco fast-final fast-views \
  fast-check-floorplan fast-cones fast-classes fast-equiv fast-metrics fast-signoff fast-sram-report fast-clock-report \
  fast-layout-image fast-early fast-views-update

# Design description of the grade: the patched RTL at 800 ps
.PHONY: fast-design
fast-design: eco-rtl
	$(call stage,fast-design,$(ECO_DESIGN) $(FAST_SDC) flow/fast/config.mk scripts/eco_design.py,,$(FAST_DESIGN),do-fast-design)

.PHONY: do-fast-design
do-fast-design:
	mkdir -p $(FAST_BUILD)
	$(PYTHON) scripts/eco_design.py design.json --rtl $(ECO_RTL) --out $(FAST_DESIGN) \
	  --period-ns 0.800 --flow-config flow/fast/config.mk --sdc $(FAST_SDC)

# Run a stage of the grade on the patched RTL
fast-synth fast-floorplan fast-place fast-cts fast-grt fast-route fast-eco fast-final fast-views \
  fast-check-floorplan: fast-design
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

# Cells in negative-slack cones of 1.1's routed layout at 800 ps
fast-cones: eco-final
	mkdir -p $(FAST_BUILD)/cones
	ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef SDC=$(FAST_SDC) \
	  REPORT=$(FAST_BUILD)/cones/eco_800.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/slack_cones.tcl > $(FAST_BUILD)/cones/eco_800.log \
	  || { tail -5 $(FAST_BUILD)/cones/eco_800.log; exit 1; }
	grep -q '^CONES result written' $(FAST_BUILD)/cones/eco_800.log
	cat $(FAST_BUILD)/cones/eco_800.txt

# The same table and worst path of each class on the grade's routed layout
fast-classes: fast-final
	mkdir -p $(FAST_BUILD)/cones
	ODB=$(FAST_RESULTS)/6_final.odb SPEF=$(FAST_RESULTS)/6_final.spef SDC=$(FAST_SDC) \
	  REPORT=$(FAST_BUILD)/cones/fast_800.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/slack_cones.tcl > $(FAST_BUILD)/cones/fast_800.log \
	  || { tail -5 $(FAST_BUILD)/cones/fast_800.log; exit 1; }
	grep -q '^CONES result written' $(FAST_BUILD)/cones/fast_800.log
	cat $(FAST_BUILD)/cones/fast_800.txt

# SRAM clock pins, read paths and input hold of the grade, each corner in a
# session of its own
fast-sram-report: fast-final
	mkdir -p $(FAST_BUILD)/sram
	for corner in $(SRAM_REPORT_CORNERS); do \
	  ODB=$(FAST_RESULTS)/6_final.odb CORNER=$$corner SDC=$(FAST_SDC) REPORT=$(FAST_BUILD)/sram/$$corner.txt \
	    $(OPENROAD_EXE) -exit flow/scripts/sram_clock_report.tcl > $(FAST_BUILD)/sram/$$corner.log \
	    || { tail -5 $(FAST_BUILD)/sram/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(FAST_BUILD)/sram/$(corner).txt)

# Clock tree figures of the grade
fast-clock-report: fast-final
	$(FAST_MAKE) clock-report

# Prove the grade's netlist, with scan_en low, equal to the patched RTL
fast-equiv: fast-final
	$(EQUIV_SCRIPT) --odb $(FAST_RESULTS)/6_final.odb --stages $(FAST_BUILD)/synth/stages \
	  --design $(FAST_DESIGN) --out $(FAST_BUILD)/equiv

# Measured targets of the grade at 800 ps, with the block's power targets
# The chain order is the one after the tree, which groups the flops by leaf.
fast-metrics: fast-final
	$(MAKE) --no-print-directory metrics METRICS=$(FAST_BUILD)/metrics PERIOD_NS=0.800 FUNC_SDC=$(FAST_SDC) \
	  METRICS_LAYOUT=$(FAST_RESULTS)/6_final.odb METRICS_NETLIST=$(FAST_RESULTS)/6_final.v \
	  METRICS_SPEF=$(FAST_RESULTS)/6_final.spef SCAN_ORDER=$(FAST_RESULTS)/scan_chains_leaf.txt POWER_TARGETS=block

# Views of the grade kept in views/1.2; the abstract must equal 1.0's
FAST_COMMITTED_VIEWS := nleq_ss.lib nleq_tt.lib nleq_ff.lib nleq_func.sdc nleq_shift.sdc
fast-views-update: fast-views
	mkdir -p views/1.2
	cp $(addprefix $(FAST_BUILD)/views/,$(FAST_COMMITTED_VIEWS)) views/1.2/

# Picture of the grade's routed layout for the release notes
fast-layout-image: fast-final
	mkdir -p doc/images
	DEF=$(FAST_RESULTS)/6_final.def IMAGE=doc/images/nleq_fast_layout.png IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/scripts/picture.tcl

# Hold the grade's placed constraints and taps to its limits
fast-early: fast-place
	signoff run signoff/nleq_fast.toml --early $(FAST_BUILD)/nleq_place.def --out build/signoff/fast-early -j 4

# Sign-off of the grade and the project's own measurements
fast-signoff:
	$(MAKE) --no-print-directory fast-final fast-views
	status=0; \
	signoff run signoff/nleq_fast.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast-equiv || status=1; \
	$(MAKE) --no-print-directory fast-sram-report || status=1; \
	$(FOUR_STATE_SCRIPT) --rtl $(ECO_RTL) || status=1; \
	$(MAKE) --no-print-directory fast-metrics || status=1; \
	exit $$status
