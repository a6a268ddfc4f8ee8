# Release 1.5: power and area recovery of the base part (nleq_lp)

# 1.1's RTL with a finer enable on the coefficient copies, laid out afresh at
# 888 ps in a flow variant of its own. The enable patch goes onto a copy of
# the RTL after the SRAM clock-gating patch.
LP_PATCH := eco/coef_copy_enable.patch
LP_BUILD := build/lp
LP_RTL := $(LP_BUILD)/rtl
LP_DESIGN := $(LP_BUILD)/design.json
LP_ACTIVITY := $(LP_BUILD)/activity/workload.vcd
LP_VARIANT := lp
LP_RESULTS := $(BUILD)/results/asap7/nleq/$(LP_VARIANT)
LP_LOGS := $(BUILD)/logs/asap7/nleq/$(LP_VARIANT)
LP_SCRIPTS = flow/scripts/units.tcl flow/scripts/vt_swap.tcl flow/fast/place_repair.tcl flow/fast/cts_repair.tcl \
  flow/fast/scan_reorder.tcl flow/c128/pins.tcl $(sort $(wildcard flow/lp/*.tcl)) views/nleq.lef
LP_MAKE = $(MAKE) --no-print-directory \
  DESIGN_JSON=$(LP_DESIGN) FLOW_VARIANT=$(LP_VARIANT) \
  LAYOUT_CONFIG=flow/lp/config.mk LAYOUT_FILES="flow/config.mk flow/lp/config.mk $(LP_SCRIPTS)" \
  SYNTH_DIR=$(LP_BUILD)/synth STAMPS=$(LP_BUILD)/stamps STAGE_OUT=$(LP_BUILD) VIEWS=$(LP_BUILD)/views \
  PLACE_REPAIR_TCL=flow/fast/place_repair.tcl ECO_START=5_recover ECO_AFTER=recover \
  SYNTH_TCL=tools/synth_lp.tcl SYNTH_EXTRA="tools/synth.tcl $(LP_ACTIVITY)" SYNTH_ACTIVITY=$(LP_ACTIVITY)

.PHONY: lp-rtl lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-recover lp-eco lp-final lp-views \
  lp-check-floorplan

# Patched RTL of the part
lp-rtl:
	$(call stage,lp-rtl,design.json $(RTL_SOURCES) $(ECO_PATCH) $(LP_PATCH) scripts/eco_design.py flow/lp/config.mk,,$(LP_DESIGN),do-lp-rtl)

.PHONY: do-lp-rtl
do-lp-rtl:
	rm -rf $(LP_RTL)
	mkdir -p $(LP_RTL)
	cp -r rtl/. $(LP_RTL)/
	for patch in $(ECO_PATCH) $(LP_PATCH); do \
	  patch -d $(LP_BUILD) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py design.json --rtl $(LP_RTL) --out $(LP_DESIGN) --flow-config flow/lp/config.mk

# Port activity of the workload on the part's RTL, which synthesis prices
# The dump's header names no date, so the same RTL gives the same file.
.PHONY: lp-activity
lp-activity: lp-rtl
	$(call stage,lp-activity,$(LP_DESIGN) $(RTL_SOURCES) $(ECO_PATCH) $(LP_PATCH) tb/nleq_tb.sv tests/port_dump.sv \
	  tests/cases/workload.stim tools/port_activity.sh,,$(LP_ACTIVITY),do-lp-activity)

.PHONY: do-lp-activity
do-lp-activity:
	tools/port_activity.sh --design $(LP_DESIGN) --test workload --vcd $(LP_ACTIVITY)

# Run a stage of the part's layout
lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-recover lp-eco lp-final lp-views \
  lp-check-floorplan: lp-activity
	$(LP_MAKE) $(patsubst lp-%,%,$@)

# Power recovery on the routed database, ahead of the timing ECO
RECOVER_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(LAYOUT_COMMON) \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk flow/route.mk \
  flow/scripts/dont_use.tcl flow/lp/recover.tcl $(RECOVER_TAPS)
.PHONY: recover do-recover
recover: route
	$(call stage,recover,$(RECOVER_INPUTS),$(LAYOUT_SETTINGS),$(RESULTS)/5_recover.odb,do-recover)

do-recover:
	rm -f $(RESULTS)/5_recover.odb $(STAGE_OUT)/nleq_recover_figures.txt
	cp $(FUNC_SDC) $(RESULTS)/recover_func.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/lp/recover.tcl) RUN_LOG_NAME_STEM=5_3_recover \
	  RECOVER_IN=5_route.odb RECOVER_OUT=5_recover.odb RECOVER_TAPS=$(if $(RECOVER_TAPS),$(abspath $(RECOVER_TAPS)))
	grep '^RECOVER' $(LOGS)/5_3_recover.log | tee $(STAGE_OUT)/nleq_recover_figures.txt
	grep -q '^RECOVER result' $(LOGS)/5_3_recover.log
	$(call save_stage,5_recover,recover)

# Recovery trial on 1.1's routed database
# The same recovery and ECO stages run on a copy of 1.1's final database with
# 1.1's settings, and the result gets the power breakdown, so that the lever
# is budgeted in mW before the part is laid out.
LP_STOP_MARGIN = $(shell sed -n 's/^export RECOVER_SETUP_MARGIN = //p' flow/lp/config.mk)
LP_RECOVER_STEPS = $(shell sed -n 's/^export RECOVER_STEPS = //p' flow/lp/config.mk)
LP_TRIAL_VARIANT := lp_trial
LP_TRIAL_RESULTS := $(BUILD)/results/asap7/nleq/$(LP_TRIAL_VARIANT)
LP_TRIAL_ORFS = $(ORFS) FLOW_VARIANT=$(LP_TRIAL_VARIANT)
.PHONY: lp-trial
lp-trial: eco-final
	rm -rf $(LP_TRIAL_RESULTS) $(BUILD)/logs/asap7/nleq/$(LP_TRIAL_VARIANT) \
	  $(BUILD)/reports/asap7/nleq/$(LP_TRIAL_VARIANT) $(LP_BUILD)/trial
	mkdir -p $(LP_TRIAL_RESULTS) $(LP_BUILD)/trial
	cp $(ECO_RESULTS)/6_final.odb $(LP_TRIAL_RESULTS)/trial_0_start.odb
	cp $(ECO_RESULTS)/5_route.sdc $(LP_TRIAL_RESULTS)/5_route.sdc
	cp $(FUNC_SDC) $(LP_TRIAL_RESULTS)/recover_func.sdc
	cp $(FUNC_SDC) $(LP_TRIAL_RESULTS)/eco_func.sdc
	cp $(SHIFT_SDC) $(LP_TRIAL_RESULTS)/eco_shift.sdc
	$(LP_TRIAL_ORFS) run RUN_SCRIPT=$(abspath flow/lp/recover.tcl) RUN_LOG_NAME_STEM=trial_1_recover \
	  RECOVER_IN=trial_0_start.odb RECOVER_OUT=trial_1_recover.odb RECOVER_SETUP_MARGIN=$(LP_STOP_MARGIN) \
	  RECOVER_STEPS="$(LP_RECOVER_STEPS)"
	$(LP_TRIAL_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=trial_2_func \
	  ECO_MODE=func ECO_IN=trial_1_recover.odb ECO_OUT=trial_2_func.odb
	$(LP_TRIAL_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=trial_3_shift \
	  ECO_MODE=shift ECO_IN=trial_2_func.odb ECO_OUT=trial_3_shift.odb
	grep -h '^RECOVER\|^ECO' $(BUILD)/logs/asap7/nleq/$(LP_TRIAL_VARIANT)/trial_*.log | tee $(LP_BUILD)/trial/figures.txt
	cp $(LP_TRIAL_RESULTS)/trial_3_shift.odb $(LP_TRIAL_RESULTS)/6_1_fill.odb
	$(LP_TRIAL_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(LP_BUILD)/trial/breakdown \
	  POWER_NETLIST=$(LP_TRIAL_RESULTS)/6_final.v POWER_SPEF=$(LP_TRIAL_RESULTS)/6_final.spef

# The recipe's trial in 1.0's outline, which sizes the part's outline
# The part's flow, recovery and ECO run in a variant of their own with 1.0's
# FLOORPLAN_CELL_AREA, so in 1.0's outline, and the routed cells and taps less
# the floorplan script's allowance of 3.6% give the part's FLOORPLAN_CELL_AREA.
LP_OUTLINE_BUILD := build/lp_outline
LP_OUTLINE_VARIANT := lp_outline
BASE_CELL_AREA = $(shell sed -n 's/^export FLOORPLAN_CELL_AREA = //p' flow/floorplan.mk)
.PHONY: lp-outline-trial
lp-outline-trial: lp-activity
	$(LP_MAKE) FLOW_VARIANT=$(LP_OUTLINE_VARIANT) SYNTH_DIR=$(LP_OUTLINE_BUILD)/synth \
	  STAMPS=$(LP_OUTLINE_BUILD)/stamps STAGE_OUT=$(LP_OUTLINE_BUILD) VIEWS=$(LP_OUTLINE_BUILD)/views \
	  FLOORPLAN_CELL_AREA=$(BASE_CELL_AREA) final
	$(PYTHON) scripts/outline_area.py --figures $(LP_OUTLINE_BUILD)/nleq_final_figures.txt --allowance 0.036 \
	  --current $(shell sed -n 's/^export FLOORPLAN_CELL_AREA = //p' flow/lp/config.mk)

# The recipe laid out at another cell area, with the breakdown beside 1.1's
# make lp-area-attempt LP_AREA=5197 rebuilds an earlier attempt's outline in a
# variant of its own, so that its final database gets the part's breakdown.
LP_AREA ?=
LP_AREA_BUILD = build/lp_area_$(LP_AREA)
LP_AREA_RESULTS = $(BUILD)/results/asap7/nleq/lp_area_$(LP_AREA)
.PHONY: lp-area-attempt
lp-area-attempt: lp-activity eco-final
	@case "$(LP_AREA)" in ''|*[!0-9]*) echo "FAIL: LP_AREA must be a cell area in um2" >&2; exit 1 ;; esac
	$(LP_MAKE) FLOW_VARIANT=lp_area_$(LP_AREA) SYNTH_DIR=$(LP_AREA_BUILD)/synth \
	  STAMPS=$(LP_AREA_BUILD)/stamps STAGE_OUT=$(LP_AREA_BUILD) VIEWS=$(LP_AREA_BUILD)/views \
	  FLOORPLAN_CELL_AREA=$(LP_AREA) final
	grep -h '^FIGURE \(cell_area_um2\|utilization_pct\|setup_wns_ps\|func_hold_wns_ps\) ' \
	  $(LP_AREA_BUILD)/nleq_final_figures.txt
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(LP_AREA_BUILD)/breakdown/1.1 \
	  POWER_NETLIST=$(ECO_RESULTS)/6_final.v POWER_SPEF=$(ECO_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(LP_AREA_BUILD)/breakdown/lp \
	  POWER_NETLIST=$(LP_AREA_RESULTS)/6_final.v POWER_SPEF=$(LP_AREA_RESULTS)/6_final.spef
	$(PYTHON) scripts/breakdown_table.py --before $(LP_AREA_BUILD)/breakdown/1.1/groups.csv \
	  --after $(LP_AREA_BUILD)/breakdown/lp/groups.csv --target-pct 93 --out $(LP_AREA_BUILD)/breakdown/table.txt

# Leaf-ordered scan chains on 1.1's placement and tree
# 1.1's tree and placement are 1.0's, so the trial starts from 1.0's database
# after the tree and its repair, orders the chains by leaf, repairs hold again
# and counts the hold buffers on scan and data paths.
LP_LEAF_VARIANT := lp_leaf
LP_LEAF_RESULTS := $(BUILD)/results/asap7/nleq/$(LP_LEAF_VARIANT)
.PHONY: lp-leaf-trial
lp-leaf-trial: cts
	rm -rf $(LP_LEAF_RESULTS) $(BUILD)/logs/asap7/nleq/$(LP_LEAF_VARIANT) $(LP_BUILD)/leaf
	mkdir -p $(LP_LEAF_RESULTS) $(LP_BUILD)/leaf
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(RESULTS)/scan_chains.txt $(LP_LEAF_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(LP_LEAF_VARIANT) run RUN_SCRIPT=$(abspath flow/lp/leaf_trial.tcl) \
	  RUN_LOG_NAME_STEM=leaf_trial
	grep -h '^LEAF\|^Scan reorder\|^worst slack' $(BUILD)/logs/asap7/nleq/$(LP_LEAF_VARIANT)/leaf_trial.log \
	  | tee $(LP_BUILD)/leaf/figures.txt
	grep -q '^LEAF after' $(LP_BUILD)/leaf/figures.txt

# Outline, rows and macros of 1.0's final DEF, kept in flow/lp for the
# floorplan check, which CI runs without routing 1.0
.PHONY: lp-slot
lp-slot: final
	$(PYTHON) scripts/slot_def.py $(RESULTS)/6_final.def --out flow/lp/slot_1.0.def \
	  --note "Outline, rows and macros of release 1.0's final DEF, written by make lp-slot"

# Hold the placed constraints and taps to the limits
.PHONY: lp-equiv-rtl lp-early lp-classes lp-sram-report lp-clock-report lp-equiv lp-metrics lp-four-state \
  lp-views-update lp-layout-image lp-breakdown lp-gap lp-signoff ci-lp
lp-early: lp-place
	signoff run signoff/nleq_lp.toml --early $(LP_BUILD)/nleq_place.def --out build/signoff/lp-early -j 4

# Worst path of each class on the routed layout
lp-classes: lp-final
	mkdir -p $(LP_BUILD)/cones
	ODB=$(LP_RESULTS)/6_final.odb SPEF=$(LP_RESULTS)/6_final.spef SDC=$(FUNC_SDC) \
	  REPORT=$(LP_BUILD)/cones/lp_888.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/slack_cones.tcl > $(LP_BUILD)/cones/lp_888.log \
	  || { tail -5 $(LP_BUILD)/cones/lp_888.log; exit 1; }
	grep -q '^CONES result written' $(LP_BUILD)/cones/lp_888.log
	cat $(LP_BUILD)/cones/lp_888.txt

# SRAM clock pins, read paths and input hold, each corner in a session of its own
lp-sram-report: lp-final
	mkdir -p $(LP_BUILD)/sram
	for corner in $(SRAM_REPORT_CORNERS); do \
	  ODB=$(LP_RESULTS)/6_final.odb CORNER=$$corner SDC=$(FUNC_SDC) REPORT=$(LP_BUILD)/sram/$$corner.txt \
	    $(OPENROAD_EXE) -exit flow/scripts/sram_clock_report.tcl > $(LP_BUILD)/sram/$$corner.log \
	    || { tail -5 $(LP_BUILD)/sram/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(LP_BUILD)/sram/$(corner).txt)

# Clock tree figures
lp-clock-report: lp-final
	$(LP_MAKE) clock-report

# Prove the routed netlist, with scan_en low, equal to the part's RTL
lp-equiv: lp-final
	$(EQUIV_SCRIPT) --odb $(LP_RESULTS)/6_final.odb --stages $(LP_BUILD)/synth/stages \
	  --design $(LP_DESIGN) --out $(LP_BUILD)/equiv

# Prove the part's patched RTL equal to 1.1's patched RTL
# The proof reads the part's RTL through its synthesized netlist, with 1.1's
# RTL as the reference.
lp-equiv-rtl: lp-synth eco-rtl
	$(EQUIV_SCRIPT) --netlist $(LP_BUILD)/synth/nleq.v --stages $(LP_BUILD)/synth/stages \
	  --design $(ECO_DESIGN) --out $(LP_BUILD)/equiv_rtl

# Measured targets at 888 ps, with the block's power targets
lp-metrics: lp-final
	$(MAKE) --no-print-directory metrics METRICS=$(LP_BUILD)/metrics \
	  METRICS_LAYOUT=$(LP_RESULTS)/6_final.odb METRICS_NETLIST=$(LP_RESULTS)/6_final.v \
	  METRICS_SPEF=$(LP_RESULTS)/6_final.spef SCAN_ORDER=$(LP_RESULTS)/scan_chains_leaf.txt POWER_TARGETS=block

# Coefficient copy clocking on the part's RTL, and the runs that it catches
# The locked bench cannot tell the copy's enable from 1.1's, since the copy
# holds the same values, so sign-off's mutants of that enable survive. The
# monitor judges the clocking itself, and must fail on 1.1's RTL and on both
# surviving mutants (u_combiner0's changed, and its load & changed, at 1).
LP_COPY_MUTANTS := copy-changed copy-enable
.PHONY: lp-copy-gate lp-copy-gate-bad lp-mutant-equiv
lp-copy-gate: lp-rtl
	tools/copy_gate_check.sh --design $(LP_DESIGN) --work $(LP_BUILD)/copy_gate/lp

lp-copy-gate-bad: lp-rtl eco-rtl
	tools/copy_gate_check.sh --design $(ECO_DESIGN) --work $(LP_BUILD)/copy_gate/eco --expect fail
	for mutant in $(LP_COPY_MUTANTS); do \
	  tools/mutant_equiv.sh --mutant $$mutant --stuck 1 --rtl $(LP_RTL) --design $(LP_DESIGN) \
	    --build $(LP_BUILD)/mutant_sim --write-design $(LP_BUILD)/mutant_sim/$$mutant-stuck1.json && \
	  tools/copy_gate_check.sh --design $(LP_BUILD)/mutant_sim/$$mutant-stuck1.json \
	    --work $(LP_BUILD)/copy_gate/$$mutant-stuck1 --expect fail || exit 1; \
	done

# Proofs of the two surviving mutants against the part's RTL, from reset
# Only a proof passes; run 044 records what they gave.
lp-mutant-equiv: lp-rtl
	status=0; \
	for mutant in $(LP_COPY_MUTANTS); do \
	  tools/mutant_equiv.sh --mutant $$mutant --stuck 1 --rtl $(LP_RTL) --design $(LP_DESIGN) \
	    --build $(LP_BUILD)/mutant_equiv || status=1; \
	done; \
	exit $$status

# Global-route congestion of 1.1's and the part's final placements
# Each is routed globally afresh in a session that writes nothing back, as
# make eco-congestion does.
.PHONY: lp-congestion
lp-congestion: eco-final lp-final
	mkdir -p $(LP_BUILD)/congestion
	for design in $(ECO_VARIANT) $(LP_VARIANT); do \
	  ODB=$(BUILD)/results/asap7/nleq/$$design/6_final.odb REPORT=$(LP_BUILD)/congestion/$$design.rpt \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/congestion_report.tcl \
	    > $(LP_BUILD)/congestion/$$design.log \
	    || { tail -5 $(LP_BUILD)/congestion/$$design.log; exit 1; }; \
	  total=$$(grep -E '^Total ' $(LP_BUILD)/congestion/$$design.log) \
	    || { echo "FAIL: no congestion total in $(LP_BUILD)/congestion/$$design.log"; exit 1; }; \
	  echo "$$design: $$total"; \
	done

# Four-state reset run of the part's RTL
lp-four-state: lp-rtl
	$(FOUR_STATE_SCRIPT) --rtl $(LP_RTL) --design $(LP_DESIGN)

# Views of release 1.5 kept in views/1.5
LP_COMMITTED_VIEWS := nleq.lef nleq_ss.lib nleq_tt.lib nleq_ff.lib nleq_func.sdc nleq_shift.sdc
lp-views-update: lp-views
	mkdir -p views/1.5
	cp $(addprefix $(LP_BUILD)/views/,$(LP_COMMITTED_VIEWS)) views/1.5/
	$(PYTHON) scripts/lef_pin_table.py views/1.5/nleq.lef --out doc/pins_1.5.rst

# Picture of the routed layout
lp-layout-image: lp-final
	mkdir -p doc/images
	DEF=$(LP_RESULTS)/6_final.def IMAGE=doc/images/nleq_lp_layout.png IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/scripts/picture.tcl

# Power breakdown of 1.1's and the part's routed layouts in one run
# Both go through the same scripts, and the table gives the change in each group.
lp-breakdown: eco-final lp-final
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(LP_BUILD)/breakdown/1.1 \
	  POWER_NETLIST=$(ECO_RESULTS)/6_final.v POWER_SPEF=$(ECO_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(LP_BUILD)/breakdown/lp \
	  POWER_NETLIST=$(LP_RESULTS)/6_final.v POWER_SPEF=$(LP_RESULTS)/6_final.spef
	$(PYTHON) scripts/breakdown_table.py --before $(LP_BUILD)/breakdown/1.1/groups.csv \
	  --after $(LP_BUILD)/breakdown/lp/groups.csv --target-pct 93 --out $(LP_BUILD)/breakdown/table.txt

# Slack of the flow's timer against sign-off on 1.1's worst thousand endpoints
# Sign-off's timing of 1.1 at SS gives the endpoints, and the flow's timer
# reads them on its own extraction of the same database.
lp-gap: eco-final eco-synth
	rm -rf build/signoff/lp-gap $(LP_BUILD)/gap
	mkdir -p $(LP_BUILD)/gap
	signoff run signoff/nleq_eco.toml --only slack --out build/signoff/lp-gap -j 4
	$(PYTHON) scripts/slack_gap.py --signoff build/signoff/lp-gap/timing/func/SS/sta.tsv \
	  --endpoints $(LP_BUILD)/gap/endpoints.txt
	ODB=$(ECO_RESULTS)/6_final.odb SDC=$(FUNC_SDC) ENDPOINTS=$(LP_BUILD)/gap/endpoints.txt \
	  REPORT=$(LP_BUILD)/gap/flow_1.1.tsv $(OPENROAD_EXE) -exit flow/scripts/endpoint_slack.tcl \
	  > $(LP_BUILD)/gap/flow_1.1.log || { tail -5 $(LP_BUILD)/gap/flow_1.1.log; exit 1; }
	grep '^GAP' $(LP_BUILD)/gap/flow_1.1.log
	$(PYTHON) scripts/slack_gap.py --signoff build/signoff/lp-gap/timing/func/SS/sta.tsv \
	  --flow $(LP_BUILD)/gap/flow_1.1.tsv --out $(LP_BUILD)/gap/gap_1.1.tsv

# Sign-off of the part and the project's own measurements
# Sign-off holds the part's ports and their order to 1.0's final DEF, so 1.0's
# layout is built first.
lp-signoff:
	$(MAKE) --no-print-directory final eco-final lp-final lp-views
	status=0; \
	$(MAKE) --no-print-directory lp-check-floorplan || status=1; \
	signoff run signoff/nleq_lp.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-equiv-rtl || status=1; \
	$(MAKE) --no-print-directory lp-equiv || status=1; \
	$(MAKE) --no-print-directory lp-sram-report || status=1; \
	$(MAKE) --no-print-directory lp-four-state || status=1; \
	$(MAKE) --no-print-directory lp-copy-gate || status=1; \
	$(MAKE) --no-print-directory lp-copy-gate-bad || status=1; \
	$(MAKE) --no-print-directory lp-metrics || status=1; \
	$(MAKE) --no-print-directory lp-breakdown || status=1; \
	exit $$status

# The part's lock, design and testbench on its patched RTL, for every landing
ci-lp: lp-rtl
	signoff run signoff/nleq_lp.toml --only lock,design,bench --out build/signoff/ci-lp -j 8
