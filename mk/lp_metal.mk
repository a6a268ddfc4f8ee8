# Release 1.6: coefficient clip flags as a metal-only change on nleq_lp_spare (nleq_lp_metal)

# The clip patch goes onto a copy of the RTL, the model, the tests and the
# testbench after the SRAM clock-gating and copy-enable patches, and the
# slicer's mend after it, whose model writes every case again. The change is
# mapped onto landed spares of nleq_lp_spare's routed database, which carries
# the slicer's mend, and its branches are written on free tracks; no other
# wire changes.
LP_METAL_BUILD := build/lp_metal
LP_METAL_RTL := $(LP_METAL_BUILD)/rtl
LP_METAL_DESIGN := $(LP_METAL_BUILD)/nleq_lp_metal.json
LP_METAL_SYNTH_DIR := $(LP_METAL_BUILD)/synth
LP_METAL_VARIANT := lp_metal
LP_METAL_RESULTS := $(BUILD)/results/asap7/nleq/$(LP_METAL_VARIANT)
LP_METAL_LOGS := $(BUILD)/logs/asap7/nleq/$(LP_METAL_VARIANT)
LP_METAL_REPORTS := $(BUILD)/reports/asap7/nleq/$(LP_METAL_VARIANT)
LP_METAL_VIEWS := $(LP_METAL_BUILD)/views
LP_METAL_TAPS := $(LP_METAL_BUILD)/taps.txt
LP_METAL_CHANGE := $(LP_METAL_BUILD)/change
LP_METAL_ORFS := $(ORFS) DESIGN_CONFIG=$(abspath flow/lp_spare/config.mk) FLOW_VARIANT=$(LP_METAL_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(LP_SPARE_BUILD)/synth/nleq.v)
LP_METAL_EDIT := flow/trial/change.tcl flow/trial/apply_branches.tcl flow/trial/wire_edit.tcl \
  flow/trial/wire_graph.tcl scripts/branch_route.py scripts/change_route.sh

.PHONY: lp-metal-rtl lp-metal-synth lp-metal-taps lp-metal-change lp-metal-final lp-metal-views \
  lp-metal-views-update lp-metal-equiv lp-metal-wires lp-metal-landings lp-metal-masks lp-metal-masks-bad \
  lp-metal-tap-slack lp-metal-sram-report lp-metal-metrics lp-metal-layout-image lp-metal-signoff ci-lp-metal

# Patched RTL, model, tests and testbench
lp-metal-rtl:
	$(call stage,lp-metal-rtl,$(METAL_SOURCES) $(ECO_PATCH) $(LP_PATCH) $(METAL_PATCH) $(SLICER_PATCH) scripts/eco_design.py \
	  mk/lp_metal.mk flow/lp_spare/config.mk,,$(LP_METAL_DESIGN),do-lp-metal-rtl)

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
	  --flow-config flow/lp_spare/config.mk --bench-root $(LP_METAL_BUILD) --cases $(LP_METAL_BUILD)/tests/cases

# Synthesis of the patched RTL, the reference of the change's equivalence check
# It is nleq_lp's synthesis, priced at the same port activity, so that its
# registers carry the names that the part's netlist has.
LP_METAL_SYNTH_TCL := tools/synth_lp.tcl
lp-metal-synth: lp-metal-rtl lp-activity
	$(call stage,lp-metal-synth,$(LP_METAL_DESIGN) $(METAL_PATCH) $(SLICER_PATCH) $(FUNC_SDC) $(LP_METAL_SYNTH_TCL) $(SYNTH_TCL) \
	  $(LP_ACTIVITY) tools/tools.mk,$(SYNTH_SETTINGS),$(LP_METAL_SYNTH_DIR)/nleq.v,do-lp-metal-synth)

.PHONY: do-lp-metal-synth
do-lp-metal-synth:
	rm -rf $(LP_METAL_SYNTH_DIR)
	mkdir -p $(LP_METAL_SYNTH_DIR)
	SYNTH_ACTIVITY=$(LP_ACTIVITY) $(SYNTH_EXE) $(LP_METAL_SYNTH_TCL) $(LP_METAL_SYNTH_DIR) $(FUNC_SDC) \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_METAL_DESIGN)"))["files"]))') \
	  2>&1 | tee $(LP_METAL_SYNTH_DIR)/synth.log
	@grep -E "^(cells|registers|area|worst slack)" $(LP_METAL_SYNTH_DIR)/results.txt

# Nets of nleq_lp_spare that carry the change's inputs, found by their function
# The strict search leaves out nets that only look equal on random states,
# such as a switch strobe that also compares the context with the active one.
lp-metal-taps: lp-spare-final
	$(call stage,lp-metal-taps,$(LP_SPARE_RESULTS)/6_final.v scripts/find_taps.py scripts/gate_netlist.py,$(TAP_PINS),$(LP_METAL_TAPS),do-lp-metal-taps)

.PHONY: do-lp-metal-taps
do-lp-metal-taps:
	mkdir -p $(LP_METAL_BUILD)
	$(PYTHON) scripts/find_taps.py $(LP_SPARE_RESULTS)/6_final.v --form carry --strict --liberty $(TAP_LIBS) \
	  --pins $(TAP_PINS) --out $(LP_METAL_TAPS)

# Map the change onto landed spares and write its branches on free tracks
LP_METAL_CHANGE_INPUTS = $(LP_SPARE_RESULTS)/6_final.odb $(LP_SPARE_RESULTS)/spare_landings_final.txt $(LP_METAL_TAPS) \
  $(LP_METAL_EDIT) tools/tools.mk
lp-metal-change: lp-metal-taps
	$(call stage,lp-metal-change,$(LP_METAL_CHANGE_INPUTS),$(LAYOUT_SETTINGS),$(LP_METAL_CHANGE)/final.odb,do-lp-metal-change)

.PHONY: do-lp-metal-change
do-lp-metal-change:
	rm -rf $(LP_METAL_CHANGE)
	CHANGE_FORM=carry CHANGE_GROUP_CAP=4 CHANGE_AVOID=spare_7_oai22_0 \
	  CHANGE_FIRST="carry_n_i carry_n_q overflow_n_i overflow_n_q overflow clip_n clipped_d" OPENROAD_EXE=$(OPENROAD_EXE) PYTHON=$(PYTHON) NUM_CORES=$(NUM_CORES) $(TRIAL_LEFS) \
	  scripts/change_route.sh $(LP_SPARE_RESULTS)/6_final.odb $(LP_SPARE_RESULTS)/spare_landings_final.txt \
	  $(LP_METAL_TAPS) $(LP_METAL_CHANGE)
	cp $(LP_METAL_CHANGE)/register_map.txt $(LP_METAL_BUILD)/register_map.txt

# Final database, DEF, netlist, parasitics and merged GDS
LP_METAL_FINAL_INPUTS = $(LP_METAL_CHANGE)/final.odb $(LP_SPARE_RESULTS)/5_route.sdc flow/lp_spare/config.mk \
  flow/lp/config.mk flow/finish.mk $(LAYOUT_COMMON)
lp-metal-final: lp-metal-change
	$(call stage,lp-metal-final,$(LP_METAL_FINAL_INPUTS),$(LAYOUT_SETTINGS),$(LP_METAL_RESULTS)/6_final.def $(LP_METAL_RESULTS)/6_final.gds,do-lp-metal-final)

.PHONY: do-lp-metal-final
do-lp-metal-final:
	rm -rf $(LP_METAL_RESULTS) $(LP_METAL_LOGS) $(LP_METAL_REPORTS)
	mkdir -p $(LP_METAL_RESULTS)
	cp $(LP_SPARE_RESULTS)/5_route.sdc $(LP_METAL_RESULTS)/5_route.sdc
	cp $(LP_METAL_CHANGE)/final.odb $(LP_METAL_RESULTS)/6_1_fill.odb
	$(LP_METAL_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(LP_METAL_ORFS) do-gds

# Hand-off views, by the same recipe as the other layouts
LP_METAL_VIEW_INPUTS = $(LP_METAL_RESULTS)/6_final.odb $(LP_METAL_RESULTS)/6_final.gds $(LP_METAL_RESULTS)/6_final.v \
  $(LAYOUT_COMMON) flow/scripts/views.tcl flow/scripts/views_sdc.tcl scripts/view_header.py
lp-metal-views: lp-metal-final
	$(call stage,lp-metal-views,$(LP_METAL_VIEW_INPUTS),$(LAYOUT_SETTINGS),$(subst $(VIEWS)/,$(LP_METAL_VIEWS)/,$(VIEW_OUTPUTS)),do-lp-metal-views)

.PHONY: do-lp-metal-views
do-lp-metal-views:
	$(MAKE) --no-print-directory do-views RESULTS=$(LP_METAL_RESULTS) VIEWS=$(LP_METAL_VIEWS) \
	  COMMITTED_VIEWS="$(LP_METAL_COMMITTED_VIEWS)"

# Views of release 1.8 kept in views/1.8/nleq_lp_metal, the routed netlist
# among them (views/1.6 and views/1.7 hold those releases' views, built at
# their commits)
LP_METAL_COMMITTED_VIEWS := $(LP_COMMITTED_VIEWS) nleq.v
LP_METAL_VIEWS_KEPT := views/1.8/nleq_lp_metal
lp-metal-views-update: lp-metal-views
	mkdir -p $(LP_METAL_VIEWS_KEPT)
	cp $(addprefix $(LP_METAL_VIEWS)/,$(LP_METAL_COMMITTED_VIEWS)) $(LP_METAL_VIEWS_KEPT)/

# Prove the changed netlist, with scan_en low, equal to the patched RTL
# The flag flops keep their spare names; the check reads them under the names
# of their RTL registers, which the change script writes.
lp-metal-equiv: lp-metal-synth lp-metal-final
	$(EQUIV_SCRIPT) --odb $(LP_METAL_RESULTS)/6_final.odb --stages $(LP_METAL_SYNTH_DIR)/stages \
	  --design $(LP_METAL_DESIGN) --register-map $(LP_METAL_BUILD)/register_map.txt --out $(LP_METAL_BUILD)/equiv

# Every net's wires against nleq_lp_spare's: only the changed nets differ, a
# tapped net keeps all that it had, and no V1 cut is new or gone
lp-metal-wires: lp-metal-final
	$(PYTHON) scripts/wire_compare.py $(LP_SPARE_RESULTS)/6_final.def $(LP_METAL_RESULTS)/6_final.def \
	  --moved $$(cat $(LP_METAL_CHANGE)/cut_nets.txt $(LP_METAL_CHANGE)/joined_nets.txt) \
	  --out $(LP_METAL_BUILD)/wires.txt

# The landings that the change left as they were
lp-metal-landings: lp-metal-final
	$(PYTHON) scripts/landing_check.py $(LP_METAL_RESULTS)/6_final.def $(LP_SPARE_RESULTS)/spare_landings_final.txt \
	  --out $(LP_METAL_BUILD)/landings.txt

# Masks of the change against nleq_lp_spare's, each merged before the comparison
# The held masks are the frozen table's layers; M2, which the change draws on,
# must show up as changed when it is held (lp-metal-masks-bad).
LP_METAL_HELD_MASKS := M1 V1 V7 M8 V8 M9
lp-metal-masks: lp-metal-final
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(LP_SPARE_RESULTS)/6_final.gds $(LP_METAL_RESULTS)/6_final.gds \
	  --layers $(ASAP7)/KLayout/asap7.lyp --compare $(METAL_MASKS) --hold $(LP_METAL_HELD_MASKS) \
	  --out $(LP_METAL_BUILD)/masks.txt

lp-metal-masks-bad: lp-metal-final
	! $(KLAYOUT_PYTHON) scripts/mask_diff.py $(LP_SPARE_RESULTS)/6_final.gds $(LP_METAL_RESULTS)/6_final.gds \
	  --layers $(ASAP7)/KLayout/asap7.lyp --compare $(METAL_MASKS) --hold $(LP_METAL_HELD_MASKS) M2 \
	  --out $(LP_METAL_BUILD)/masks_bad.txt
	tail -1 $(LP_METAL_BUILD)/masks_bad.txt

# Setup slack at SS through each tap and at each new or rewired endpoint,
# before the change on nleq_lp_spare and after it, on the extracted wires
LP_METAL_ENDPOINTS = $$(grep -v '^\#' $(LP_METAL_BUILD)/register_map.txt | cut -d' ' -f1) \
  u_output.g_readback[0].word[17]\$$_DFF_P_ u_output.g_readback[0].word[18]\$$_DFF_P_
lp-metal-tap-slack: lp-metal-final
	mkdir -p $(LP_METAL_BUILD)/taps
	for design in $(LP_SPARE_VARIANT) $(LP_METAL_VARIANT); do \
	  ODB=$(BUILD)/results/asap7/nleq/$$design/6_final.odb SPEF=$(BUILD)/results/asap7/nleq/$$design/6_final.spef \
	    SDC=$(FUNC_SDC) TAPS=$(LP_METAL_TAPS) ENDPOINTS="$(LP_METAL_ENDPOINTS)" \
	    LAYOUT_DIR=$(abspath flow) REPORT=$(LP_METAL_BUILD)/taps/$$design.txt \
	    $(OPENROAD_EXE) -exit flow/metal/tap_slack.tcl > $(LP_METAL_BUILD)/taps/$$design.log \
	    || { tail -5 $(LP_METAL_BUILD)/taps/$$design.log; exit 1; }; \
	done
	paste $(LP_METAL_BUILD)/taps/$(LP_SPARE_VARIANT).txt $(LP_METAL_BUILD)/taps/$(LP_METAL_VARIANT).txt

# SRAM clock pins, read paths and input hold, each corner in a session of its own
lp-metal-sram-report: lp-metal-final
	mkdir -p $(LP_METAL_BUILD)/sram
	for corner in $(SRAM_REPORT_CORNERS); do \
	  ODB=$(LP_METAL_RESULTS)/6_final.odb CORNER=$$corner SDC=$(FUNC_SDC) REPORT=$(LP_METAL_BUILD)/sram/$$corner.txt \
	    $(OPENROAD_EXE) -exit flow/scripts/sram_clock_report.tcl > $(LP_METAL_BUILD)/sram/$$corner.log \
	    || { tail -5 $(LP_METAL_BUILD)/sram/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(LP_METAL_BUILD)/sram/$(corner).txt)

# Measured targets at 888 ps, with the block's power targets
lp-metal-metrics: lp-metal-final
	$(MAKE) --no-print-directory metrics METRICS=$(LP_METAL_BUILD)/metrics \
	  METRICS_LAYOUT=$(LP_METAL_RESULTS)/6_final.odb METRICS_NETLIST=$(LP_METAL_RESULTS)/6_final.v \
	  METRICS_SPEF=$(LP_METAL_RESULTS)/6_final.spef SCAN_ORDER=$(LP_SPARE_RESULTS)/scan_chains_leaf.txt \
	  POWER_TARGETS=block BENCH_ROOT=$(LP_METAL_BUILD)

# Picture of the routed layout for the release notes
lp-metal-layout-image: lp-metal-final
	mkdir -p doc/images
	DEF=$(LP_METAL_RESULTS)/6_final.def IMAGE=doc/images/nleq_lp_metal_1.8_layout.png IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/scripts/picture.tcl

# Sign-off and the project's own measurements
lp-metal-signoff:
	$(MAKE) --no-print-directory lp-spare-final lp-metal-rtl lp-metal-synth lp-metal-final lp-metal-views
	status=0; \
	signoff run signoff/nleq_lp_metal.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-metal-equiv || status=1; \
	$(MAKE) --no-print-directory lp-metal-wires || status=1; \
	$(MAKE) --no-print-directory lp-metal-landings || status=1; \
	$(MAKE) --no-print-directory lp-metal-masks || status=1; \
	$(MAKE) --no-print-directory lp-metal-masks-bad || status=1; \
	$(MAKE) --no-print-directory lp-metal-tap-slack || status=1; \
	$(MAKE) --no-print-directory lp-spare-tap-slack || status=1; \
	$(MAKE) --no-print-directory lp-metal-sram-report || status=1; \
	$(FOUR_STATE_SCRIPT) --rtl $(LP_METAL_RTL) --design $(LP_METAL_DESIGN) || status=1; \
	$(MAKE) --no-print-directory lp-metal-metrics || status=1; \
	exit $$status

# Testbench on the patched design, for every landing
ci-lp-metal: lp-metal-rtl
	signoff run signoff/nleq_lp_metal.toml --only lock,design,bench --out build/signoff/ci-lp-metal -j 8
