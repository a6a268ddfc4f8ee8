# Release 1.1: SRAM clock gates, as an ECO on the 1.0 layout

# The 1.0 RTL and layout stay as they are. The patch is applied to a copy of
# rtl/, which synthesis and the testbench read, and the ECO starts from 1.0's
# final database in a flow variant of its own.
ECO_PATCH := eco/sram_clock_gating.patch
ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_VARIANT := eco
ECO_RESULTS := $(BUILD)/results/asap7/nleq/$(ECO_VARIANT)
ECO_LOGS := $(BUILD)/logs/asap7/nleq/$(ECO_VARIANT)
ECO_REPORTS := $(BUILD)/reports/asap7/nleq/$(ECO_VARIANT)
ECO_VIEWS := $(ECO_BUILD)/views
ECO_ORFS := $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
RTL_SOURCES := $(sort $(wildcard rtl/*.v rtl/models/*.v))

.PHONY: eco-rtl eco-synth eco-gates eco-repair eco-final eco-views eco-views-update eco-sram-report eco-congestion \
  eco-metrics eco-signoff

# Patched RTL
eco-rtl:
	$(call stage,eco-rtl,design.json $(RTL_SOURCES) $(ECO_PATCH) scripts/eco_design.py,,$(ECO_DESIGN),do-eco-rtl)

.PHONY: do-eco-rtl
do-eco-rtl:
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp -r rtl/. $(ECO_RTL)/
	patch -d $(ECO_BUILD) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py design.json --rtl $(ECO_RTL) --out $(ECO_DESIGN)

# Synthesis of the patched RTL, the reference of the ECO's equivalence checks
eco-synth: eco-rtl
	$(call stage,eco-synth,$(ECO_DESIGN) $(ECO_PATCH) $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_TCL) tools/tools.mk,$(SYNTH_SETTINGS),$(ECO_SYNTH_DIR)/nleq.v,do-eco-synth)

.PHONY: do-eco-synth
do-eco-synth:
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_EXE) $(SYNTH_TCL) $(ECO_SYNTH_DIR) $(FUNC_SDC) \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))') \
	  2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/results.txt

# Gates and pin buffers on 1.0's final database, routed incrementally
ECO_GATES_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/5_route.sdc $(LAYOUT_COMMON) \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk flow/route.mk flow/scripts/sram_gate_eco.tcl
eco-gates: final
	$(call stage,eco-gates,$(ECO_GATES_INPUTS),$(LAYOUT_SETTINGS),$(ECO_RESULTS)/eco_1_gates.odb,do-eco-gates)

.PHONY: do-eco-gates
do-eco-gates:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FUNC_SDC) $(ECO_RESULTS)/eco_func.sdc
	cp $(SHIFT_SDC) $(ECO_RESULTS)/eco_shift.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/sram_gate_eco.tcl) RUN_LOG_NAME_STEM=eco_1_gates \
	  ECO_IN=eco_0_start.odb ECO_OUT=eco_1_gates.odb
	grep '^ECO' $(ECO_LOGS)/eco_1_gates.log > $(ECO_BUILD)/eco_gates_figures.txt
	grep -q '^ECO gates result routed$$' $(ECO_LOGS)/eco_1_gates.log

# Repair in both modes, each in a session of its own, as the 1.0 timing ECO does
ECO_REPAIR_INPUTS = $(ECO_RESULTS)/eco_1_gates.odb $(LAYOUT_COMMON) \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk flow/route.mk \
  flow/scripts/dont_use.tcl flow/scripts/eco.tcl
eco-repair: eco-gates
	$(call stage,eco-repair,$(ECO_REPAIR_INPUTS),$(LAYOUT_SETTINGS),$(ECO_RESULTS)/eco_3_shift.odb,do-eco-repair)

.PHONY: do-eco-repair
do-eco-repair:
	rm -f $(ECO_RESULTS)/eco_2_func.odb $(ECO_RESULTS)/eco_3_shift.odb $(ECO_BUILD)/eco_repair_figures.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=eco_2_func \
	  ECO_MODE=func ECO_IN=eco_1_gates.odb ECO_OUT=eco_2_func.odb
	grep '^ECO' $(ECO_LOGS)/eco_2_func.log | tee -a $(ECO_BUILD)/eco_repair_figures.txt
	grep -q '^ECO func result' $(ECO_LOGS)/eco_2_func.log
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=eco_3_shift \
	  ECO_MODE=shift ECO_IN=eco_2_func.odb ECO_OUT=eco_3_shift.odb
	grep '^ECO' $(ECO_LOGS)/eco_3_shift.log | tee -a $(ECO_BUILD)/eco_repair_figures.txt
	grep -q '^ECO shift result' $(ECO_LOGS)/eco_3_shift.log
	test -f $(ECO_RESULTS)/eco_3_shift.odb

# Final database, DEF, netlist, parasitics and the merged GDS of the ECO
ECO_FINAL_INPUTS = $(ECO_RESULTS)/eco_3_shift.odb $(ECO_RESULTS)/5_route.sdc $(LAYOUT_COMMON) \
  flow/floorplan.mk flow/place.mk flow/cts.mk flow/grt.mk flow/route.mk flow/finish.mk
eco-final: eco-repair
	$(call stage,eco-final,$(ECO_FINAL_INPUTS),$(LAYOUT_SETTINGS),$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds,do-eco-final)

.PHONY: do-eco-final
do-eco-final:
	cp $(ECO_RESULTS)/eco_3_shift.odb $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(ECO_ORFS) do-gds
	$(call save_stage,../$(ECO_VARIANT)/6_final,eco_final)

# Hand-off views of the ECO database, by the same recipe as 1.0's
ECO_VIEW_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(LAYOUT_COMMON) \
  flow/scripts/views.tcl flow/scripts/views_sdc.tcl scripts/view_header.py
eco-views: eco-final
	$(call stage,eco-views,$(ECO_VIEW_INPUTS),$(LAYOUT_SETTINGS),$(subst $(VIEWS)/,$(ECO_VIEWS)/,$(VIEW_OUTPUTS)),do-eco-views)

.PHONY: do-eco-views
do-eco-views:
	$(MAKE) --no-print-directory do-views RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)

# Views of 1.1 that differ from 1.0's, kept in views/1.1
# The abstract must equal 1.0's, which sign-off checks. The view constraints
# name the register nearest the mean clock arrival as the ports' reference pin,
# and the gates moved that mean, so they are kept with the timing models.
ECO_COMMITTED_VIEWS := nleq_ss.lib nleq_tt.lib nleq_ff.lib nleq_func.sdc nleq_shift.sdc
eco-views-update: eco-views
	mkdir -p views/1.1
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_COMMITTED_VIEWS)) views/1.1/

# SRAM clock pins, read paths and input hold of 1.0 and of the ECO, each corner
# in a session of its own
SRAM_REPORT_CORNERS := SS FF
eco-sram-report: eco-final
	mkdir -p $(ECO_BUILD)/sram
	for design in base $(ECO_VARIANT); do \
	  for corner in $(SRAM_REPORT_CORNERS); do \
	    ODB=$(BUILD)/results/asap7/nleq/$$design/6_final.odb CORNER=$$corner SDC=$(FUNC_SDC) \
	      REPORT=$(ECO_BUILD)/sram/$${design}_$$corner.txt \
	      $(OPENROAD_EXE) -exit flow/scripts/sram_clock_report.tcl > $(ECO_BUILD)/sram/$${design}_$$corner.log \
	      || { tail -5 $(ECO_BUILD)/sram/$${design}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(ECO_BUILD)/sram/base_$(corner).txt $(ECO_BUILD)/sram/$(ECO_VARIANT)_$(corner).txt)

# Measured targets of the ECO database, with the block's power targets
eco-metrics: eco-final
	$(MAKE) --no-print-directory metrics METRICS=$(ECO_BUILD)/metrics \
	  METRICS_LAYOUT=$(ECO_RESULTS)/6_final.odb METRICS_NETLIST=$(ECO_RESULTS)/6_final.v \
	  METRICS_SPEF=$(ECO_RESULTS)/6_final.spef SCAN_ORDER=$(RESULTS)/scan_chains.txt POWER_TARGETS=block

# Prove the ECO's netlist, with scan_en low, equal to the patched RTL
.PHONY: eco-equiv
eco-equiv: eco-synth eco-final
	$(EQUIV_SCRIPT) --odb $(ECO_RESULTS)/6_final.odb --stages $(ECO_SYNTH_DIR)/stages \
	  --design $(ECO_DESIGN) --out $(ECO_BUILD)/equiv

# Sign-off of the ECO and the project's own measurements
eco-signoff:
	$(MAKE) --no-print-directory eco-synth eco-final eco-views
	status=0; \
	signoff run signoff/nleq_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-sram-report || status=1; \
	$(FOUR_STATE_SCRIPT) --rtl $(ECO_RTL) || status=1; \
	$(MAKE) --no-print-directory eco-metrics || status=1; \
	exit $$status

# Testbench on the patched RTL, for every landing
.PHONY: ci-eco
ci-eco: eco-rtl
	signoff run signoff/nleq_eco.toml --only lock,design,bench --out build/signoff/ci-eco -j 8

# Global-route congestion of 1.0's and the ECO's final placement
# The incremental router of the ECO gives no overflow figure, so each final
# placement is routed globally afresh, in a session that writes nothing back,
# on the signal layers of flow/config.mk.
eco-congestion: eco-final
	mkdir -p $(ECO_BUILD)/congestion
	for design in base $(ECO_VARIANT); do \
	  ODB=$(BUILD)/results/asap7/nleq/$$design/6_final.odb REPORT=$(ECO_BUILD)/congestion/$$design.rpt \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/congestion_report.tcl \
	    > $(ECO_BUILD)/congestion/$$design.log \
	    || { tail -5 $(ECO_BUILD)/congestion/$$design.log; exit 1; }; \
	  total=$$(grep -E '^Total ' $(ECO_BUILD)/congestion/$$design.log) \
	    || { echo "FAIL: no congestion total in $(ECO_BUILD)/congestion/$$design.log"; exit 1; }; \
	  echo "$$design: $$total"; \
	done
