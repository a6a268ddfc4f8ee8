# Release 1.6: nleq_lp's recipe with landed spare groups (nleq_lp_spare)

# nleq_lp's patched RTL and synthesis laid out afresh with release 1.3's
# spare groups, fixed in place and landed before detailed routing. Recovery
# keeps the drivers of the nets that a metal change may tap at their size.
# Release 1.8 mends the slicer's cosine on this routed layout by a change of
# the slicers' S3 stage alone (the mend stage), so the layout up to the
# landed spares is release 1.7's.
LP_SPARE_BUILD := build/lp_spare
LP_SPARE_VARIANT := lp_spare
LP_SPARE_RESULTS := $(BUILD)/results/asap7/nleq/$(LP_SPARE_VARIANT)
LP_SPARE_LOGS := $(BUILD)/logs/asap7/nleq/$(LP_SPARE_VARIANT)
LP_SPARE_DESIGN := $(LP_SPARE_BUILD)/design.json
LP_SPARE_TAPS := $(LP_SPARE_BUILD)/taps_route.txt
# Release 1.7's repair after the tree, which hangs the SRAM clock gates on
# register leaves alone. It is read from the tree stage on, so the floorplan
# and placement of release 1.6 stand.
LP_SPARE_TREE := flow/lp_spare/tree/cts_repair.tcl
LP_SPARE_SCRIPTS = $(LP_SCRIPTS) flow/spare/spare_cells.tcl flow/scripts/scan_stitch.tcl \
  $(sort $(wildcard flow/lp_spare/*.tcl)) flow/trial/landings.tcl flow/trial/wire_edit.tcl
LP_SPARE_MAKE = $(MAKE) --no-print-directory \
  DESIGN_JSON=$(LP_SPARE_DESIGN) FLOW_VARIANT=$(LP_SPARE_VARIANT) \
  LAYOUT_CONFIG=flow/lp_spare/config.mk \
  LAYOUT_FILES="flow/config.mk flow/lp/config.mk flow/lp_spare/config.mk $(LP_SPARE_SCRIPTS)" \
  SYNTH_DIR=$(LP_SPARE_BUILD)/synth STAMPS=$(LP_SPARE_BUILD)/stamps STAGE_OUT=$(LP_SPARE_BUILD) \
  VIEWS=$(LP_SPARE_BUILD)/views PLACE_REPAIR_TCL=flow/fast/place_repair.tcl ECO_START=5_recover ECO_AFTER=recover \
  SYNTH_TCL=tools/synth_lp.tcl SYNTH_EXTRA="tools/synth.tcl $(LP_ACTIVITY)" SYNTH_ACTIVITY=$(LP_ACTIVITY) \
  SYNTH_NETLIST_FILES=$(abspath $(LP_SPARE_BUILD)/synth/nleq.v) RECOVER_TAPS=$(LP_SPARE_TAPS) \
  FINAL_START=5_mended FINAL_AFTER=mend TREE_FILES="$(LP_SPARE_TREE)" POST_CTS_TCL=$(abspath $(LP_SPARE_TREE))

.PHONY: lp-spare-land lp-spare-mend lp-spare-rtl lp-spare-design lp-spare-synth lp-spare-floorplan lp-spare-place \
  lp-spare-cts lp-spare-grt lp-spare-route lp-spare-taps lp-spare-recover lp-spare-eco lp-spare-final lp-spare-views \
  lp-spare-check-floorplan lp-spare-early lp-spare-mend-synth

# Design description of the layout: nleq_lp's patched RTL with the part's settings
lp-spare-design: lp-activity
	$(call stage,lp-spare-design,$(LP_DESIGN) flow/lp_spare/config.mk scripts/eco_design.py,,$(LP_SPARE_DESIGN),do-lp-spare-design)

.PHONY: do-lp-spare-design
do-lp-spare-design:
	mkdir -p $(LP_SPARE_BUILD)
	$(PYTHON) scripts/eco_design.py design.json --rtl $(LP_RTL) --out $(LP_SPARE_DESIGN) \
	  --flow-config flow/lp_spare/config.mk

# The part's RTL, model, cases and testbench: nleq_lp's patches and the
# slicer's mend. The mended model writes every case again, since the
# expected outputs of some change, and the testbench reads them from the
# part's own folder.
SLICER_PATCH := eco/slicer_cosine.patch
BENCH_CASES_PATCH := eco/bench_cases.patch
LP_SPARE_MEND := $(LP_SPARE_BUILD)/mend
LP_SPARE_RTL := $(LP_SPARE_MEND)/rtl
LP_SPARE_PART := $(LP_SPARE_MEND)/nleq_lp_spare.json
LP_SPARE_PATCHES := $(ECO_PATCH) $(LP_PATCH) $(SLICER_PATCH) $(BENCH_CASES_PATCH)
lp-spare-rtl: lp-activity
	$(call stage,lp-spare-rtl,design.json $(RTL_SOURCES) $(sort $(wildcard model/*.py)) tb/nleq_tb.sv \
	  $(LP_SPARE_PATCHES) scripts/eco_design.py flow/lp_spare/config.mk,,$(LP_SPARE_PART),do-lp-spare-rtl)

.PHONY: do-lp-spare-rtl
do-lp-spare-rtl:
	rm -rf $(LP_SPARE_RTL) $(LP_SPARE_MEND)/model $(LP_SPARE_MEND)/tests $(LP_SPARE_MEND)/tb $(LP_SPARE_PART)
	mkdir -p $(LP_SPARE_MEND)
	cp -r rtl model tb $(LP_SPARE_MEND)/
	for patch in $(LP_SPARE_PATCHES); do \
	  patch -d $(LP_SPARE_MEND) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(LP_SPARE_MEND)/tests/cases
	$(PYTHON) $(LP_SPARE_MEND)/model/gen_cases.py --output $(LP_SPARE_MEND)/tests/cases
	$(PYTHON) $(LP_SPARE_MEND)/model/gen_step_cases.py --output $(LP_SPARE_MEND)/tests/cases
	$(PYTHON) scripts/eco_design.py design.json --rtl $(LP_SPARE_RTL) --out $(LP_SPARE_PART) \
	  --flow-config flow/lp_spare/config.mk --bench-root $(LP_SPARE_MEND) --cases $(LP_SPARE_MEND)/tests/cases

# Synthesis of the mended RTL, the reference of the mend's equivalence check
# It is nleq_lp's synthesis, priced at the same port activity, so that its
# registers carry the names that the part's netlist has.
LP_SPARE_MEND_SYNTH := $(LP_SPARE_MEND)/synth
lp-spare-mend-synth: lp-spare-rtl lp-activity
	$(call stage,lp-spare-mend-synth,$(LP_SPARE_PART) $(SLICER_PATCH) $(FUNC_SDC) tools/synth_lp.tcl $(SYNTH_TCL) \
	  $(LP_ACTIVITY) tools/tools.mk,$(SYNTH_SETTINGS),$(LP_SPARE_MEND_SYNTH)/nleq.v,do-lp-spare-mend-synth)

.PHONY: do-lp-spare-mend-synth
do-lp-spare-mend-synth:
	rm -rf $(LP_SPARE_MEND_SYNTH)
	mkdir -p $(LP_SPARE_MEND_SYNTH)
	SYNTH_ACTIVITY=$(LP_ACTIVITY) $(SYNTH_EXE) tools/synth_lp.tcl $(LP_SPARE_MEND_SYNTH) $(FUNC_SDC) \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_SPARE_PART)"))["files"]))') \
	  2>&1 | tee $(LP_SPARE_MEND_SYNTH)/synth.log
	@grep -E "^(cells|registers|area|worst slack)" $(LP_SPARE_MEND_SYNTH)/results.txt

# Run a stage of the part's layout
lp-spare-synth lp-spare-floorplan lp-spare-place lp-spare-cts lp-spare-grt lp-spare-route \
  lp-spare-check-floorplan: lp-spare-design
	$(LP_SPARE_MAKE) $(patsubst lp-spare-%,%,$@)

lp-spare-recover lp-spare-eco lp-spare-land: lp-spare-taps
	$(LP_SPARE_MAKE) $(patsubst lp-spare-%,%,$@)

# The mend reads the mended RTL's synthesis
lp-spare-mend lp-spare-final lp-spare-views: lp-spare-taps lp-spare-mend-synth
	$(LP_SPARE_MAKE) $(patsubst lp-spare-%,%,$@)

# Nets of the routed design that a metal change may tap, found by their function
# The part's synthesis builds no net for sum bit 15, so the overflow is taken
# from the carry into bit 15 and the sign bits.
lp-spare-taps: lp-spare-route
	$(call stage,lp-spare-taps,$(LP_SPARE_RESULTS)/5_route.odb scripts/find_taps.py scripts/gate_netlist.py \
	  flow/scripts/write_netlist.tcl,$(TAP_PINS),$(LP_SPARE_TAPS),do-lp-spare-taps)

.PHONY: do-lp-spare-taps
do-lp-spare-taps:
	ODB=$(LP_SPARE_RESULTS)/5_route.odb NETLIST=$(LP_SPARE_BUILD)/route.v \
	  $(OPENROAD_EXE) -exit flow/scripts/write_netlist.tcl > $(LP_SPARE_BUILD)/route_netlist.log \
	  || { tail -5 $(LP_SPARE_BUILD)/route_netlist.log; exit 1; }
	$(PYTHON) scripts/find_taps.py $(LP_SPARE_BUILD)/route.v --form carry --liberty $(TAP_LIBS) \
	  --pins $(TAP_PINS) --out $(LP_SPARE_TAPS)

# Land again the groups whose wires a later router run moved
# Recovery and the timing ECO route changed nets incrementally, and the router
# may move a tie or a landing to make way. Those groups are landed again on
# the ECO's database, pushing signal nets aside, which the router then wires
# again; groups that it moves in turn are landed again, up to three passes.
LAND_INPUTS = $(RESULTS)/5_eco.odb $(RESULTS)/spare_landings.txt $(LAYOUT_COMMON) scripts/landing_check.py \
  scripts/wire_compare.py
.PHONY: land do-land
land: eco
	$(call stage,land,$(LAND_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/5_landed.odb $(RESULTS)/spare_landings_final.txt,do-land)

do-land:
	rm -rf $(RESULTS)/5_landed.odb $(RESULTS)/landing_repair
	mkdir -p $(RESULTS)/landing_repair
	ODB=$(RESULTS)/5_eco.odb DEF=$(RESULTS)/landing_repair/5_eco.def $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl \
	  > $(RESULTS)/landing_repair/write_def.log
	$(PYTHON) scripts/landing_check.py $(RESULTS)/landing_repair/5_eco.def $(RESULTS)/spare_landings.txt \
	  --out $(RESULTS)/landing_repair/before.txt || true
	groups=$$(sed -n 's/^landing_check: FAULT: spare_\([0-9]*\)_.*/\1/p' $(RESULTS)/landing_repair/before.txt | sort -un | tr '\n' ' '); \
	echo "land: groups to land again: $${groups:-none}"; \
	if [ -z "$$groups" ]; then \
	  cp $(RESULTS)/5_eco.odb $(RESULTS)/5_landed.odb; \
	  cp $(RESULTS)/spare_landings.txt $(RESULTS)/spare_landings_final.txt; \
	else \
	  ODB_IN=$(RESULTS)/5_eco.odb ODB_OUT=$(RESULTS)/5_landed.odb DEF_OUT=$(RESULTS)/landing_repair/5_landed.def \
	    REPORT=$(REPORTS)/spare_landings_repair.txt LANDINGS=$(RESULTS)/spare_landings_final.txt \
	    LANDINGS_IN=$(RESULTS)/spare_landings.txt LANDING_GROUPS="$$groups" LANDING_RIP=1 LANDING_KEEP_SITE=1 \
	    LANDING_ALLOW_MISSING=0 SPARE_PATTERN='spare_*' \
	    WORK=$(RESULTS)/landing_repair \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/trial/landings.tcl > $(LOGS)/5_6_land.log 2>&1 \
	    || { tail -5 $(LOGS)/5_6_land.log; exit 1; }; \
	  grep '^LANDING' $(LOGS)/5_6_land.log | grep -v trunks; \
	fi

# The slicer's cosine mend on the landed layout
# scripts/slicer_swap.py writes the landed netlist with each slicer's S3
# stage (ring radius, cosine table, point multipliers and their trees) taken
# from the mended RTL's synthesis; the layout step ($(MEND_LAYOUT_TCL))
# has the landed layout take on that netlist, placing and wiring only the
# changed logic. Every spare landing must stand after it, as the landing
# check finds them.
MEND_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_*.lib*)) \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib
MEND_REFERENCE := $(LP_SPARE_MEND_SYNTH)/nleq.v
MEND_LAYOUT_TCL := tools/slicer_mend.tcl
MEND_INPUTS = $(RESULTS)/5_landed.odb $(RESULTS)/spare_landings_final.txt $(MEND_REFERENCE) $(LAYOUT_COMMON) \
  scripts/slicer_swap.py scripts/gate_netlist.py scripts/landing_check.py flow/scripts/write_netlist.tcl \
  $(MEND_LAYOUT_TCL)
.PHONY: mend do-mend
mend: land
	$(call stage,mend,$(MEND_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/5_mended.odb,do-mend)

do-mend:
	rm -rf $(RESULTS)/5_mended.odb $(RESULTS)/mend
	mkdir -p $(RESULTS)/mend
	ODB=$(RESULTS)/5_landed.odb NETLIST=$(RESULTS)/mend/5_landed.v \
	  $(OPENROAD_EXE) -exit flow/scripts/write_netlist.tcl > $(RESULTS)/mend/write_netlist.log
	$(PYTHON) scripts/slicer_swap.py $(RESULTS)/mend/5_landed.v --reference $(MEND_REFERENCE) \
	  --liberty $(MEND_LIBS) --out $(RESULTS)/mend/5_mended.v --report $(STAGE_OUT)/slicer_swap.txt
	cp $(FUNC_SDC) $(RESULTS)/mend_func.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath $(MEND_LAYOUT_TCL)) RUN_LOG_NAME_STEM=5_7_mend \
	  MEND_IN=5_landed.odb MEND_OUT=5_mended.odb MEND_NETLIST=$(abspath $(RESULTS)/mend/5_mended.v)
	grep '^MEND' $(LOGS)/5_7_mend.log | tee $(STAGE_OUT)/nleq_mend_figures.txt
	grep -q '^MEND result changed' $(LOGS)/5_7_mend.log
	ODB=$(RESULTS)/5_mended.odb DEF=$(RESULTS)/mend/5_mended.def $(OPENROAD_EXE) -exit flow/scripts/write_def.tcl \
	  > $(RESULTS)/mend/write_def.log
	$(PYTHON) scripts/landing_check.py $(RESULTS)/mend/5_mended.def $(RESULTS)/spare_landings_final.txt \
	  --out $(RESULTS)/mend/landings.txt

# Hold the placed constraints and taps to the limits
lp-spare-early: lp-spare-rtl lp-spare-place
	signoff run signoff/nleq_lp_spare.toml --early $(LP_SPARE_BUILD)/nleq_place.def \
	  --out build/signoff/lp-spare-early -j 4

# Landings of the final DEF, and the check's failure on nleq_lp's DEF
.PHONY: lp-spare-landings lp-spare-landings-bad
lp-spare-landings: lp-spare-final
	$(PYTHON) scripts/landing_check.py $(LP_SPARE_RESULTS)/6_final.def $(LP_SPARE_RESULTS)/spare_landings_final.txt \
	  --out $(LP_SPARE_BUILD)/landings.txt

lp-spare-landings-bad: lp-spare-final lp-final
	! $(PYTHON) scripts/landing_check.py $(LP_RESULTS)/6_final.def $(LP_SPARE_RESULTS)/spare_landings_final.txt \
	  > $(LP_SPARE_BUILD)/landings_bad.txt
	tail -1 $(LP_SPARE_BUILD)/landings_bad.txt

.PHONY: lp-spare-equiv lp-spare-sram-report lp-spare-clock-report lp-spare-four-state lp-spare-metrics \
  lp-spare-breakdown lp-spare-layout-image lp-spare-classes lp-spare-signoff

# Prove the routed netlist, with scan_en low, equal to the part's mended RTL
# The spare flops have no partner in the RTL.
lp-spare-equiv: lp-spare-mend-synth lp-spare-final
	$(EQUIV_SCRIPT) --odb $(LP_SPARE_RESULTS)/6_final.odb --stages $(LP_SPARE_MEND_SYNTH)/stages \
	  --design $(LP_SPARE_PART) --out $(LP_SPARE_BUILD)/equiv

# SRAM clock pins, read paths and input hold, each corner in a session of its own
lp-spare-sram-report: lp-spare-final
	mkdir -p $(LP_SPARE_BUILD)/sram
	for corner in $(SRAM_REPORT_CORNERS); do \
	  ODB=$(LP_SPARE_RESULTS)/6_final.odb CORNER=$$corner SDC=$(FUNC_SDC) REPORT=$(LP_SPARE_BUILD)/sram/$$corner.txt \
	    $(OPENROAD_EXE) -exit flow/scripts/sram_clock_report.tcl > $(LP_SPARE_BUILD)/sram/$$corner.log \
	    || { tail -5 $(LP_SPARE_BUILD)/sram/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(LP_SPARE_BUILD)/sram/$(corner).txt)

# Clock tree figures
lp-spare-clock-report: lp-spare-final
	$(LP_SPARE_MAKE) clock-report

# Worst path of each class on the routed layout
lp-spare-classes: lp-spare-final
	mkdir -p $(LP_SPARE_BUILD)/cones
	ODB=$(LP_SPARE_RESULTS)/6_final.odb SPEF=$(LP_SPARE_RESULTS)/6_final.spef SDC=$(FUNC_SDC) \
	  REPORT=$(LP_SPARE_BUILD)/cones/lp_spare_888.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/slack_cones.tcl > $(LP_SPARE_BUILD)/cones/lp_spare_888.log \
	  || { tail -5 $(LP_SPARE_BUILD)/cones/lp_spare_888.log; exit 1; }
	grep -q '^CONES result written' $(LP_SPARE_BUILD)/cones/lp_spare_888.log
	cat $(LP_SPARE_BUILD)/cones/lp_spare_888.txt

# Four-state reset run of the part's RTL
lp-spare-four-state: lp-spare-rtl
	$(FOUR_STATE_SCRIPT) --rtl $(LP_SPARE_RTL) --design $(LP_SPARE_PART)

# Measured targets at 888 ps, with the block's power targets
lp-spare-metrics: lp-spare-rtl lp-spare-final
	$(MAKE) --no-print-directory metrics METRICS=$(LP_SPARE_BUILD)/metrics \
	  METRICS_LAYOUT=$(LP_SPARE_RESULTS)/6_final.odb METRICS_NETLIST=$(LP_SPARE_RESULTS)/6_final.v \
	  METRICS_SPEF=$(LP_SPARE_RESULTS)/6_final.spef SCAN_ORDER=$(LP_SPARE_RESULTS)/scan_chains_leaf.txt \
	  POWER_TARGETS=block BENCH_ROOT=$(LP_SPARE_MEND)

# Power breakdown of 1.1's, nleq_lp's and the part's routed layouts in one run
lp-spare-breakdown: eco-final lp-final lp-spare-final
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(LP_SPARE_BUILD)/breakdown/1.1 \
	  POWER_NETLIST=$(ECO_RESULTS)/6_final.v POWER_SPEF=$(ECO_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(LP_SPARE_BUILD)/breakdown/lp \
	  POWER_NETLIST=$(LP_RESULTS)/6_final.v POWER_SPEF=$(LP_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(LP_SPARE_BUILD)/breakdown/lp_spare \
	  POWER_NETLIST=$(LP_SPARE_RESULTS)/6_final.v POWER_SPEF=$(LP_SPARE_RESULTS)/6_final.spef
	$(PYTHON) scripts/breakdown_table.py --before $(LP_SPARE_BUILD)/breakdown/1.1/groups.csv \
	  --after $(LP_SPARE_BUILD)/breakdown/lp/groups.csv --target-pct 93 --out $(LP_SPARE_BUILD)/breakdown/lp.txt
	$(PYTHON) scripts/breakdown_table.py --before $(LP_SPARE_BUILD)/breakdown/1.1/groups.csv \
	  --after $(LP_SPARE_BUILD)/breakdown/lp_spare/groups.csv --target-pct 93 \
	  --out $(LP_SPARE_BUILD)/breakdown/lp_spare.txt

# Picture of the routed layout with the spare groups marked, drawn from the GDS
# Release 1.6's and 1.7's pictures keep their names; release 1.8's mended part is drawn to
# its own file.
LP_SPARE_IMAGE := doc/images/nleq_lp_spare_1.8_layout.png
lp-spare-layout-image: lp-spare-final
	mkdir -p doc/images
	$(KLAYOUT_PYTHON) scripts/mark_spares.py --gds $(LP_SPARE_RESULTS)/6_final.gds \
	  --def $(LP_SPARE_RESULTS)/6_final.def --layers $(ASAP7)/KLayout/asap7.lyp \
	  --image $(LP_SPARE_IMAGE) --width 800

# Sign-off of the part and the project's own measurements
# Sign-off holds the part's ports, pins and outline to nleq_lp's final DEF, so
# nleq_lp's layout is built first.
lp-spare-signoff:
	$(MAKE) --no-print-directory lp-final lp-spare-rtl lp-spare-mend-synth lp-spare-final lp-spare-views
	status=0; \
	$(MAKE) --no-print-directory lp-spare-check-floorplan || status=1; \
	signoff run signoff/nleq_lp_spare.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-spare-landings || status=1; \
	$(MAKE) --no-print-directory lp-spare-landings-bad || status=1; \
	$(MAKE) --no-print-directory lp-spare-equiv || status=1; \
	$(MAKE) --no-print-directory lp-spare-sram-report || status=1; \
	$(MAKE) --no-print-directory lp-spare-four-state || status=1; \
	$(MAKE) --no-print-directory lp-copy-gate || status=1; \
	$(MAKE) --no-print-directory lp-spare-metrics || status=1; \
	$(MAKE) --no-print-directory lp-spare-breakdown || status=1; \
	$(MAKE) --no-print-directory lp-spare-tap-keep || status=1; \
	exit $$status


# Clock trace of the port registers (release 1.7)
# Each register's clock arrival, its offset from the mean over every register,
# its port groups and its tree cells, in 1.1's, nleq_lp's and the part's routed
# layouts, each corner in a session of its own, then grouped by
# scripts/clock_trace.py. The table names the group of registers that a tree
# fix has to move.
TRACE := $(LP_SPARE_BUILD)/trace
TRACE_DESIGNS := eco lp lp_spare
.PHONY: lp-spare-clock-trace
lp-spare-clock-trace: eco-final lp-final lp-spare-final
	mkdir -p $(TRACE)
	for design in $(TRACE_DESIGNS); do \
	  for corner in $(CLOCK_CORNERS); do \
	    ODB=$(BUILD)/results/asap7/nleq/$$design/6_final.odb CORNER=$$corner SDC=$(FUNC_SDC) \
	      REPORT=$(TRACE)/$${design}_$$corner.txt REGISTERS=$(TRACE)/$${design}_$$corner.csv \
	      $(OPENROAD_EXE) -exit flow/scripts/clock_report.tcl > $(TRACE)/$${design}_$$corner.log \
	      || { tail -5 $(TRACE)/$${design}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/clock_trace.py --out $(TRACE)/trace.txt \
	  $(foreach design,$(TRACE_DESIGNS),$(foreach corner,$(CLOCK_CORNERS),$(design)=$(corner)=$(TRACE)/$(design)_$(corner).csv))

# Slack of the flow's timer against sign-off on the part's worst thousand
# endpoints, as make lp-gap measures it on 1.1: the largest amount by which
# the flow reads an endpoint better is the flow-to-sign-off gap of the next
# metal change's reserve
LP_SPARE_GAP := $(LP_SPARE_BUILD)/gap
.PHONY: lp-spare-gap
lp-spare-gap: lp-spare-final
	rm -rf build/signoff/lp-spare-gap $(LP_SPARE_GAP)
	mkdir -p $(LP_SPARE_GAP)
	signoff run signoff/nleq_lp_spare.toml --only slack --out build/signoff/lp-spare-gap -j 4
	$(PYTHON) scripts/slack_gap.py --signoff build/signoff/lp-spare-gap/timing/func/SS/sta.tsv \
	  --endpoints $(LP_SPARE_GAP)/endpoints.txt
	ODB=$(LP_SPARE_RESULTS)/6_final.odb SDC=$(FUNC_SDC) ENDPOINTS=$(LP_SPARE_GAP)/endpoints.txt \
	  REPORT=$(LP_SPARE_GAP)/flow.tsv $(OPENROAD_EXE) -exit flow/scripts/endpoint_slack.tcl \
	  > $(LP_SPARE_GAP)/flow.log || { tail -5 $(LP_SPARE_GAP)/flow.log; exit 1; }
	$(PYTHON) scripts/slack_gap.py --signoff build/signoff/lp-spare-gap/timing/func/SS/sta.tsv \
	  --flow $(LP_SPARE_GAP)/flow.tsv --out $(LP_SPARE_GAP)/gap.tsv | tee $(LP_SPARE_GAP)/gap.txt

# Nets of the part that carry a metal change's inputs, found by their function
# The strict search leaves out nets that only look equal on random states,
# such as a switch strobe that also compares the context with the active one.
LP_SPARE_CHANGE_TAPS := $(LP_SPARE_BUILD)/change_taps.txt
.PHONY: lp-spare-change-taps
lp-spare-change-taps: lp-spare-final
	$(call stage,lp-spare-change-taps,$(LP_SPARE_RESULTS)/6_final.v scripts/find_taps.py scripts/gate_netlist.py,$(TAP_PINS),$(LP_SPARE_CHANGE_TAPS),do-lp-spare-change-taps)

.PHONY: do-lp-spare-change-taps
do-lp-spare-change-taps:
	$(PYTHON) scripts/find_taps.py $(LP_SPARE_RESULTS)/6_final.v --form carry --strict --liberty $(TAP_LIBS) \
	  --pins $(TAP_PINS) --out $(LP_SPARE_CHANGE_TAPS)

# Setup slack at SS through each tap on the extracted wires
LP_SPARE_TAP_SLACK := $(LP_SPARE_BUILD)/taps/lp_spare.txt
.PHONY: lp-spare-tap-report
lp-spare-tap-report: lp-spare-change-taps
	mkdir -p $(LP_SPARE_BUILD)/taps
	ODB=$(LP_SPARE_RESULTS)/6_final.odb SPEF=$(LP_SPARE_RESULTS)/6_final.spef SDC=$(FUNC_SDC) \
	  TAPS=$(LP_SPARE_CHANGE_TAPS) ENDPOINTS="" LAYOUT_DIR=$(abspath flow) REPORT=$(LP_SPARE_TAP_SLACK) \
	  $(OPENROAD_EXE) -exit flow/metal/tap_slack.tcl > $(LP_SPARE_BUILD)/taps/lp_spare.log \
	  || { tail -5 $(LP_SPARE_BUILD)/taps/lp_spare.log; exit 1; }

# Tapped nets' slack before any change, against the next change's reserve
# The reserve is the worst loss on any tapped net's worst path in release
# 1.6's change (reports kept in flow/metal/reference) and in this release's,
# plus the gap above.
TAP_REFERENCE := flow/metal/reference
.PHONY: lp-spare-tap-slack lp-spare-tap-compare lp-spare-tap-keep
lp-spare-tap-slack: lp-spare-tap-report lp-metal-tap-slack lp-spare-gap
	gap=$$(sed -n 's/.*flow minus sign-off.*largest \(-\?[0-9.]*\),.*/\1/p' $(LP_SPARE_GAP)/gap.txt); \
	test -n "$$gap" || { echo "FAIL: no gap in $(LP_SPARE_GAP)/gap.txt"; exit 1; }; \
	$(PYTHON) scripts/tap_reserve.py \
	  --change 1.6 $(TAP_REFERENCE)/tap_slack_1.6_lp_spare.txt $(TAP_REFERENCE)/tap_slack_1.6_lp_metal.txt \
	  --change 1.8 $(LP_METAL_BUILD)/taps/$(LP_SPARE_VARIANT).txt $(LP_METAL_BUILD)/taps/$(LP_METAL_VARIANT).txt \
	  --gap-ps $$gap --gap-source "make lp-spare-gap" --part $(LP_SPARE_TAP_SLACK) \
	  --out $(LP_SPARE_BUILD)/tap_reserve.txt

# Each tap's worst slack on the part against release 1.6's nleq_lp_spare, as
# taken before the change is mapped: a tap that loses more than 10 ps fails
# (design review, N2). It fails on the part as on release 1.7's, whose
# layout the part keeps, and runs outside make signoff.
LP_SPARE_TAP_BEFORE := $(LP_SPARE_BUILD)/taps_before
lp-spare-tap-compare: lp-spare-tap-report
	mkdir -p $(LP_SPARE_TAP_BEFORE)
	$(PYTHON) scripts/tap_reserve.py \
	  --change 1.6 $(TAP_REFERENCE)/tap_slack_1.6_lp_spare.txt $(TAP_REFERENCE)/tap_slack_1.6_lp_metal.txt \
	  --gap-ps 0 --part $(LP_SPARE_TAP_SLACK) \
	  --reference $(TAP_REFERENCE)/tap_slack_1.6_lp_spare.txt --max-loss-ps 10 \
	  --out $(LP_SPARE_TAP_BEFORE)/compare.txt

# Each tap's worst slack on the part against release 1.7's nleq_lp_spare
# (flow/metal/reference/tap_slack_1.7_lp_spare.txt, written by make
# lp-metal-tap-slack at release 1.7's commit): the slicer's mend may cost no
# tap any slack, and every tap must be found.
lp-spare-tap-keep: lp-spare-tap-report
	mkdir -p $(LP_SPARE_TAP_BEFORE)
	$(PYTHON) scripts/tap_reserve.py \
	  --change 1.6 $(TAP_REFERENCE)/tap_slack_1.6_lp_spare.txt $(TAP_REFERENCE)/tap_slack_1.6_lp_metal.txt \
	  --gap-ps 0 --part $(LP_SPARE_TAP_SLACK) \
	  --reference $(TAP_REFERENCE)/tap_slack_1.7_lp_spare.txt --max-loss-ps 0 \
	  --out $(LP_SPARE_TAP_BEFORE)/keep.txt
