# Release 1.6, first step: can a metal-only change hold M1 and V1?
#
# On a copy of nleq_spare's routed database (release 1.3), every free spare pin
# gets its V1 cut and M2 landing and each group's tie becomes a star from M4
# trunks (trial-start). Release 1.3's whole change is then made on it with
# branches added to the tapped nets, which keep their wires (trial-change),
# and the result is judged by sign-off's frozen item with M1 and V1 held, with
# its routing, antenna and rule-deck checks (trial-signoff), and by the
# project's own comparison of every net's wires (trial-wires).
TRIAL_BUILD := build/trial
TRIAL_VARIANT := trial
TRIAL_RESULTS := $(BUILD)/results/asap7/nleq/$(TRIAL_VARIANT)
TRIAL_LOGS := $(BUILD)/logs/asap7/nleq/$(TRIAL_VARIANT)
TRIAL_REPORTS := $(BUILD)/reports/asap7/nleq/$(TRIAL_VARIANT)
TRIAL_ORFS := $(ORFS) DESIGN_CONFIG=$(abspath flow/spare/config.mk) FLOW_VARIANT=$(TRIAL_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(SPARE_BUILD)/synth/nleq.v)
TRIAL_EDIT := flow/trial/wire_edit.tcl flow/trial/wire_graph.tcl

.PHONY: trial-start trial-change trial-final trial-wires trial-signoff trial

# Landings and tie stars on a copy of nleq_spare's routed database
TRIAL_START_INPUTS = $(SPARE_RESULTS)/6_final.odb flow/trial/landings.tcl $(TRIAL_EDIT) tools/tools.mk
trial-start: spare-final
	$(call stage,trial-start,$(TRIAL_START_INPUTS),$(LAYOUT_SETTINGS),$(TRIAL_BUILD)/start.odb $(TRIAL_BUILD)/start.def $(TRIAL_BUILD)/landings.txt,do-trial-start)

.PHONY: do-trial-start
do-trial-start:
	rm -rf $(TRIAL_BUILD)/start
	mkdir -p $(TRIAL_BUILD)/start
	ODB_IN=$(SPARE_RESULTS)/6_final.odb ODB_OUT=$(TRIAL_BUILD)/start.odb DEF_OUT=$(TRIAL_BUILD)/start.def \
	  REPORT=$(TRIAL_BUILD)/landings_report.txt LANDINGS=$(TRIAL_BUILD)/landings.txt SPARE_PATTERN='spare_*' \
	  LANDING_RIP=1 LANDING_ALLOW_MISSING=1 \
	  WORK=$(TRIAL_BUILD)/start \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/trial/landings.tcl > $(TRIAL_BUILD)/start.log 2>&1 \
	  || { tail -5 $(TRIAL_BUILD)/start.log; cat $(TRIAL_BUILD)/landings_report.txt; exit 1; }
	grep '^LANDING' $(TRIAL_BUILD)/start.log | tail -3

# Release 1.3's change on the landings, with branches on free tracks
TRIAL_LEFS = TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(addprefix $(ASAP7)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_64x64.lef)"
TRIAL_CHANGE_INPUTS = $(TRIAL_BUILD)/start.odb $(TRIAL_BUILD)/landings.txt $(METAL_BUILD)/taps.txt \
  flow/trial/change.tcl flow/trial/apply_branches.tcl $(TRIAL_EDIT) scripts/branch_route.py \
  scripts/change_route.sh tools/tools.mk
trial-change: trial-start metal-taps
	$(call stage,trial-change,$(TRIAL_CHANGE_INPUTS),$(LAYOUT_SETTINGS),$(TRIAL_BUILD)/change/final.odb,do-trial-change)

.PHONY: do-trial-change
do-trial-change:
	rm -rf $(TRIAL_BUILD)/change
	OPENROAD_EXE=$(OPENROAD_EXE) PYTHON=$(PYTHON) NUM_CORES=$(NUM_CORES) $(TRIAL_LEFS) \
	  scripts/change_route.sh $(TRIAL_BUILD)/start.odb $(TRIAL_BUILD)/landings.txt $(METAL_BUILD)/taps.txt \
	  $(TRIAL_BUILD)/change

# Final database, DEF, netlist, parasitics and merged GDS of the trial
trial-final: trial-change
	$(call stage,trial-final,$(TRIAL_BUILD)/change/final.odb $(SPARE_RESULTS)/5_route.sdc flow/spare/config.mk flow/fast/config.mk \
	  flow/finish.mk $(LAYOUT_COMMON),$(LAYOUT_SETTINGS),$(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/6_final.gds,do-trial-final)

.PHONY: do-trial-final
do-trial-final:
	rm -rf $(TRIAL_RESULTS) $(TRIAL_LOGS) $(TRIAL_REPORTS)
	mkdir -p $(TRIAL_RESULTS)
	cp $(SPARE_RESULTS)/5_route.sdc $(TRIAL_RESULTS)/5_route.sdc
	cp $(TRIAL_BUILD)/change/final.odb $(TRIAL_RESULTS)/6_1_fill.odb
	$(TRIAL_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(TRIAL_ORFS) do-gds

# Every net's wires, start against final: only the changed nets differ, a
# tapped net keeps all it had, and the V1 cuts that changed are listed
trial-wires: trial-final
	$(PYTHON) scripts/wire_compare.py $(TRIAL_BUILD)/start.def $(TRIAL_RESULTS)/6_final.def \
	  --moved $$(cat $(TRIAL_BUILD)/change/cut_nets.txt $(TRIAL_BUILD)/change/joined_nets.txt) \
	  --out $(TRIAL_BUILD)/wires.txt

# Sign-off's frozen item with M1 and V1 held, with the routing, antenna and
# rule-deck checks, in a folder of its own
trial-signoff: trial-final metal-synth
	signoff run signoff/nleq_trial.toml --only frozen,routing,antenna,drc --out build/signoff/trial -j $(NUM_CORES)

trial: trial-wires trial-landings trial-landings-bad trial-signoff

# The landings, held to the plan on the start and on the changed layout
.PHONY: trial-landings trial-landings-bad
trial-landings: trial-final
	$(PYTHON) scripts/landing_check.py $(TRIAL_BUILD)/start.def $(TRIAL_BUILD)/landings.txt \
	  --out $(TRIAL_BUILD)/landings_start.txt
	$(PYTHON) scripts/landing_check.py $(TRIAL_RESULTS)/6_final.def $(TRIAL_BUILD)/landings.txt \
	  --out $(TRIAL_BUILD)/landings_final.txt

# The check fails on nleq_spare's own layout, which has no landings
trial-landings-bad: trial-start
	! $(PYTHON) scripts/landing_check.py $(SPARE_RESULTS)/6_final.def $(TRIAL_BUILD)/landings.txt \
	  > $(TRIAL_BUILD)/landings_bad.txt
	tail -1 $(TRIAL_BUILD)/landings_bad.txt

# Setup slack at SS through each tap and at each new endpoint after the change,
# on the extracted wires, beside nleq_spare's (make metal-tap-slack's script)
.PHONY: trial-tap-slack
trial-tap-slack: trial-final
	mkdir -p $(TRIAL_BUILD)/taps
	ODB=$(TRIAL_RESULTS)/6_final.odb SPEF=$(TRIAL_RESULTS)/6_final.spef \
	  SDC=$(FAST_SDC) TAPS=$(METAL_BUILD)/taps.txt ENDPOINTS='$(METAL_ENDPOINTS)' \
	  LAYOUT_DIR=$(abspath flow) REPORT=$(TRIAL_BUILD)/taps/trial.txt \
	  $(OPENROAD_EXE) -exit flow/metal/tap_slack.tcl > $(TRIAL_BUILD)/taps/trial.log \
	  || { tail -5 $(TRIAL_BUILD)/taps/trial.log; exit 1; }
	cat $(TRIAL_BUILD)/taps/trial.txt
