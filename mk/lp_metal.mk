# Release 1.8: nleq_lp with the clip flags and the slicer's mend, laid out afresh (nleq_lp_metal)

# The clip patch goes onto a copy of the RTL, the model, the tests and the
# testbench after the SRAM clock-gating and copy-enable patches, and the
# slicer's mend after it, whose model writes every case again. The part is
# laid out with nleq_lp's recipe, outline and pins. Releases 1.6 and 1.7 made
# it as a metal-only change on nleq_lp_spare's spares; that flow runs at
# their commits.
LP_METAL_BUILD := build/lp_metal
LP_METAL_RTL := $(LP_METAL_BUILD)/rtl
LP_METAL_DESIGN := $(LP_METAL_BUILD)/nleq_lp_metal.json
LP_METAL_SYNTH_DIR := $(LP_METAL_BUILD)/synth
LP_METAL_VARIANT := lp_metal
LP_METAL_RESULTS := $(BUILD)/results/asap7/nleq/$(LP_METAL_VARIANT)
LP_METAL_LOGS := $(BUILD)/logs/asap7/nleq/$(LP_METAL_VARIANT)
LP_METAL_VIEWS := $(LP_METAL_BUILD)/views
LP_METAL_MAKE = $(MAKE) --no-print-directory \
  DESIGN_JSON=$(LP_METAL_DESIGN) FLOW_VARIANT=$(LP_METAL_VARIANT) \
  LAYOUT_CONFIG=flow/lp/config.mk LAYOUT_FILES="flow/config.mk flow/lp/config.mk $(LP_SCRIPTS)" \
  SYNTH_DIR=$(LP_METAL_SYNTH_DIR) STAMPS=$(LP_METAL_BUILD)/stamps STAGE_OUT=$(LP_METAL_BUILD) VIEWS=$(LP_METAL_VIEWS) \
  PLACE_REPAIR_TCL=flow/fast/place_repair.tcl ECO_START=5_recover ECO_AFTER=recover \
  SYNTH_TCL=tools/synth_lp.tcl SYNTH_EXTRA="tools/synth.tcl $(LP_ACTIVITY)" SYNTH_ACTIVITY=$(LP_ACTIVITY)

.PHONY: lp-metal-rtl lp-metal-synth lp-metal-floorplan lp-metal-place lp-metal-cts lp-metal-grt lp-metal-route \
  lp-metal-recover lp-metal-eco lp-metal-final lp-metal-views lp-metal-check-floorplan lp-metal-early \
  lp-metal-views-update lp-metal-equiv lp-metal-sram-report lp-metal-metrics lp-metal-layout-image \
  lp-metal-signoff ci-lp-metal

# Patched RTL, model, tests and testbench
lp-metal-rtl:
	$(call stage,lp-metal-rtl,$(METAL_SOURCES) $(ECO_PATCH) $(LP_PATCH) $(METAL_PATCH) $(SLICER_PATCH) scripts/eco_design.py mk/lp_metal.mk \
	  flow/lp/config.mk,,$(LP_METAL_DESIGN),do-lp-metal-rtl)

.PHONY: do-lp-metal-rtl
do-lp-metal-rtl:
	rm -rf $(LP_METAL_BUILD)/rtl $(LP_METAL_BUILD)/model $(LP_METAL_BUILD)/tests $(LP_METAL_BUILD)/tb \
	  $(LP_METAL_BUILD)/design.json
	mkdir -p $(LP_METAL_BUILD)
	cp -r rtl model tests tb design.json $(LP_METAL_BUILD)/
	for patch in $(ECO_PATCH) $(LP_PATCH) $(METAL_PATCH) $(SLICER_PATCH); do \
	  patch -d $(LP_METAL_BUILD) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(LP_METAL_BUILD)/tests/cases
	mkdir -p $(LP_METAL_BUILD)/tests/cases
	$(PYTHON) $(LP_METAL_BUILD)/model/gen_cases.py --output $(LP_METAL_BUILD)/tests/cases
	$(PYTHON) scripts/eco_design.py $(LP_METAL_BUILD)/design.json --rtl $(LP_METAL_RTL) --out $(LP_METAL_DESIGN) \
	  --flow-config flow/lp/config.mk --bench-root $(LP_METAL_BUILD) --cases $(LP_METAL_BUILD)/tests/cases

# Run a stage of the part's layout
# Synthesis prices the same port activity as nleq_lp's.
lp-metal-synth lp-metal-floorplan lp-metal-place lp-metal-cts lp-metal-grt lp-metal-route lp-metal-recover \
  lp-metal-eco lp-metal-final lp-metal-views lp-metal-check-floorplan: lp-metal-rtl lp-activity
	$(LP_METAL_MAKE) $(patsubst lp-metal-%,%,$@)

# Hold the placed constraints and taps to the limits
lp-metal-early: lp-metal-place
	signoff run signoff/nleq_lp_metal.toml --early $(LP_METAL_BUILD)/nleq_place.def \
	  --out build/signoff/lp-metal-early -j 4

# Views of release 1.8 kept in views/1.8/nleq_lp_metal, the routed netlist
# among them (views/1.6 and views/1.7 hold those releases' views, built at
# their commits)
LP_METAL_COMMITTED_VIEWS := $(LP_COMMITTED_VIEWS) nleq.v
LP_METAL_VIEWS_KEPT := views/1.8/nleq_lp_metal
lp-metal-views-update: lp-metal-views
	mkdir -p $(LP_METAL_VIEWS_KEPT)
	cp $(addprefix $(LP_METAL_VIEWS)/,$(LP_METAL_COMMITTED_VIEWS)) $(LP_METAL_VIEWS_KEPT)/

# Prove the routed netlist, with scan_en low, equal to the patched RTL
lp-metal-equiv: lp-metal-final
	$(EQUIV_SCRIPT) --odb $(LP_METAL_RESULTS)/6_final.odb --stages $(LP_METAL_SYNTH_DIR)/stages \
	  --design $(LP_METAL_DESIGN) --out $(LP_METAL_BUILD)/equiv

# SRAM clock pins, read paths and input hold, each corner in a session of its own
lp-metal-sram-report: lp-metal-final
	mkdir -p $(LP_METAL_BUILD)/sram
	for corner in $(SRAM_REPORT_CORNERS); do \
	  ODB=$(LP_METAL_RESULTS)/6_final.odb CORNER=$$corner SDC=$(FUNC_SDC) REPORT=$(LP_METAL_BUILD)/sram/$$corner.txt \
	    $(OPENROAD_EXE) -exit flow/scripts/sram_clock_report.tcl > $(LP_METAL_BUILD)/sram/$$corner.log \
	    || { tail -5 $(LP_METAL_BUILD)/sram/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(LP_METAL_BUILD)/sram/$(corner).txt)

# Measured targets at 888 ps, with the block's power targets, on the part's
# own testbench and cases
lp-metal-metrics: lp-metal-final
	$(MAKE) --no-print-directory metrics METRICS=$(LP_METAL_BUILD)/metrics \
	  METRICS_LAYOUT=$(LP_METAL_RESULTS)/6_final.odb METRICS_NETLIST=$(LP_METAL_RESULTS)/6_final.v \
	  METRICS_SPEF=$(LP_METAL_RESULTS)/6_final.spef SCAN_ORDER=$(LP_METAL_RESULTS)/scan_chains_leaf.txt \
	  POWER_TARGETS=block BENCH_ROOT=$(LP_METAL_BUILD)

# Picture of the routed layout for the release notes
lp-metal-layout-image: lp-metal-final
	mkdir -p doc/images
	DEF=$(LP_METAL_RESULTS)/6_final.def IMAGE=doc/images/nleq_lp_metal_1.8_layout.png IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/scripts/picture.tcl

# Sign-off and the project's own measurements
# Sign-off holds the part's ports, pins and outline to nleq_lp's final DEF, so
# nleq_lp's layout is built first.
lp-metal-signoff:
	$(MAKE) --no-print-directory lp-final lp-metal-final lp-metal-views
	status=0; \
	$(MAKE) --no-print-directory lp-metal-check-floorplan || status=1; \
	signoff run signoff/nleq_lp_metal.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-metal-equiv || status=1; \
	$(MAKE) --no-print-directory lp-metal-sram-report || status=1; \
	$(FOUR_STATE_SCRIPT) --rtl $(LP_METAL_RTL) --design $(LP_METAL_DESIGN) || status=1; \
	$(MAKE) --no-print-directory lp-metal-metrics || status=1; \
	exit $$status

# Testbench on the patched design, for every landing
ci-lp-metal: lp-metal-rtl
	signoff run signoff/nleq_lp_metal.toml --only lock,design,bench --out build/signoff/ci-lp-metal -j 8
