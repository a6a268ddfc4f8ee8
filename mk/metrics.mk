# Measured targets that sign-off does not judge

METRICS := build/metrics
METRIC_CHECKS := utilization slvt gating loop power scan ports
PERIOD_NS ?= 0.888
ASAP7 := $(FLOW_HOME)/platforms/asap7

# Designs to measure, the routed database and its netlist by default
# Set POWER_SPEF empty to measure power without parasitics, before routing.
METRICS_LAYOUT ?= $(RESULTS)/6_final.odb
METRICS_NETLIST ?= $(RESULTS)/6_final.v
METRICS_SPEF ?= $(RESULTS)/6_final.spef
SLVT_DESIGN ?= $(METRICS_NETLIST)
GATING_NETLIST ?= $(METRICS_NETLIST)
LOOP_NETLIST ?= $(METRICS_NETLIST)
POWER_NETLIST ?= $(METRICS_NETLIST)
POWER_SPEF ?= $(METRICS_SPEF)
SCAN_NETLIST ?= $(METRICS_NETLIST)
SCAN_ORDER ?= $(RESULTS)/scan_chains.txt

# Views of the kit
LAYOUT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_64x64.lef
TYPICAL_LIBS := $(foreach vt,LVT SLVT RVT, \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib
CELL_MODELS := $(METRICS)/models/asap7_cells.v

# Targets
UTILIZATION_TARGET := 54
UTILIZATION_BAND := 0.5
SLVT_LIMIT := 28
GATED_MINIMUM := 92
LOOP_MAXIMUM := 14
IDLE_LIMIT := 15
QUARTER_LIMIT := 40
SRAM_IDLE_LIMIT := 1
UNKNOWN_LIMIT := 1

# Adaptation loop: from the coefficient registers through the combiner output,
# the ideal point, the error and the gradient back to the same register
LOOP_START := u_update.g_coef*.value*
LOOP_THROUGH := u_combiner*.c3_y_* u_slicer*.s3_point_* u_slicer*.e_error_* u_update.gradient_*

# Power runs: full load, quarter load, idle after reset and idle after traffic
# The last is measured over its idle stretch alone, from a state that traffic has written.
POWER_TESTS := workload quarter idle traffic_idle
KNOWN_IDLE_TEST := traffic_idle

# Power targets: cells judges the standard cells' ratios with the idle run after reset,
# block judges the block's ratios, SRAMs included, with the idle stretch after traffic
POWER_TARGETS ?= cells

# Testbench and cases of a patched copy, for a release whose outputs differ
BENCH_ROOT ?=

.PHONY: metrics $(addprefix metric-,$(METRIC_CHECKS))

# Run every check on copies of the inputs, then write the table
# The copies keep a layout run that ends meanwhile from mixing two designs.
SNAPSHOT := $(METRICS)/input
snapshot = $(if $(wildcard $(1)),$(SNAPSHOT)/$(notdir $(1)),$(1))
metrics:
	@mkdir -p $(SNAPSHOT)
	@rm -f $(SNAPSHOT)/*
	@for file in $(sort $(wildcard $(METRICS_LAYOUT) $(METRICS_NETLIST) $(METRICS_SPEF) $(SCAN_ORDER))); do \
	  cp -p $$file $(SNAPSHOT)/; \
	  echo "$$(sha256sum $$file | cut -c1-16) $$(date -r $$file '+%F %T') $$file" >> $(SNAPSHOT)/sources.txt; \
	done
	@for file in $(sort $(wildcard $(METRICS_LAYOUT) $(METRICS_NETLIST) $(METRICS_SPEF) $(SCAN_ORDER))); do \
	  if [ $$file -nt $(SNAPSHOT)/$$(basename $$file) ]; then \
	    echo "FAIL: $$file changed while the inputs were copied; run again"; exit 1; \
	  fi; \
	done
	@echo "measuring copies of:"; cat $(SNAPSHOT)/sources.txt
	@failed=0; \
	for check in $(METRIC_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory metric-$$check \
	    METRICS_LAYOUT=$(call snapshot,$(METRICS_LAYOUT)) METRICS_NETLIST=$(call snapshot,$(METRICS_NETLIST)) \
	    METRICS_SPEF=$(call snapshot,$(METRICS_SPEF)) SCAN_ORDER=$(call snapshot,$(SCAN_ORDER)) || failed=1; \
	done; \
	$(PYTHON) scripts/metrics_report.py --folder $(METRICS) --checks $(METRIC_CHECKS) \
	  --sources $(SNAPSHOT)/sources.txt --csv $(METRICS)/metrics.csv --text $(METRICS)/metrics.txt \
	  || failed=1; \
	exit $$failed

# Utilization and outline
TOOL_TIMEOUT ?= 1200
metric-utilization:
	@mkdir -p $(METRICS)
	@rm -f $(METRICS)/utilization.csv
	@echo "utilization of $(METRICS_LAYOUT)"
	@{ LAYOUT=$(METRICS_LAYOUT) LEF="$(LAYOUT_LEFS)" TARGET=$(UTILIZATION_TARGET) \
	    BAND=$(UTILIZATION_BAND) OUT=$(METRICS)/utilization.csv \
	    timeout $(TOOL_TIMEOUT) $(OPENROAD_EXE) -no_init -exit scripts/utilization.tcl \
	  || { status=$$?; [ $$status -ne 124 ] || echo "FAIL: utilization timed out"; exit $$status; }; \
	} 2>&1 | tee $(METRICS)/utilization.log

# SLVT share, of the whole design and of each unit
metric-slvt:
	@mkdir -p $(METRICS)
	@rm -f $(METRICS)/slvt.csv $(METRICS)/slvt_units.csv
	@$(PYTHON) scripts/vt_share.py $(SLVT_DESIGN) --limit $(SLVT_LIMIT) \
	  --liberty $(TYPICAL_LIBS) --units-out $(METRICS)/slvt_units.csv \
	  --out $(METRICS)/slvt.csv 2>&1 | tee $(METRICS)/slvt.log

# Flip-flops behind clock gates
metric-gating:
	@mkdir -p $(METRICS)
	@rm -f $(METRICS)/gating.csv
	@$(PYTHON) scripts/gated_flops.py $(GATING_NETLIST) --liberty $(TYPICAL_LIBS) \
	  --minimum $(GATED_MINIMUM) --out $(METRICS)/gating.csv 2>&1 | tee $(METRICS)/gating.log

# Adaptation loop length
metric-loop:
	@mkdir -p $(METRICS)
	@rm -f $(METRICS)/loop.csv
	@$(PYTHON) scripts/loop_length.py $(LOOP_NETLIST) --liberty $(TYPICAL_LIBS) \
	  --start '$(LOOP_START)' --through $(foreach stage,$(LOOP_THROUGH),'$(stage)') \
	  --maximum $(LOOP_MAXIMUM) --out $(METRICS)/loop.csv 2>&1 | tee $(METRICS)/loop.log

# Cell models for netlist simulation
$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(ASAP7)/verilog/stdcell \
	  --skip ICGx1_ASAP7_75t_L --out $@

# Power of the bench runs at the typical corner
# Each run is simulated on the netlist, its net activity is copied to the pins,
# and the static timer reports power with the parasitics where they exist.
STA ?= sta
metric-power: $(CELL_MODELS)
	@mkdir -p $(METRICS)/power
	@rm -f $(METRICS)/power.csv
	@{ for test in $(POWER_TESTS); do \
	    rm -f $(METRICS)/power/$$test.*; \
	    stretch=$$([ $$test = $(KNOWN_IDLE_TEST) ] && echo --idle-stretch || true); \
	    $(PYTHON) scripts/activity_window.py $(if $(BENCH_ROOT),$(BENCH_ROOT)/)tests/cases/$$test.stim \
	      --period-ns $(PERIOD_NS) $$stretch \
	      --out $(METRICS)/power/$$test.window || exit 1; \
	    tools/netlist_activity.sh --netlist $(POWER_NETLIST) --test $$test \
	      --window $(METRICS)/power/$$test.window --models $(CELL_MODELS) \
	      --period-ns $(PERIOD_NS) --saif $(METRICS)/power/$$test.saif $(if $(BENCH_ROOT),--bench-root $(BENCH_ROOT)) \
	      || exit 1; \
	    $(PYTHON) scripts/saif_pins.py $(POWER_NETLIST) $(METRICS)/power/$$test.saif \
	      --out $(METRICS)/power/$$test.pins.saif --summary $(METRICS)/power/$$test.pins.txt || exit 1; \
	    NETLIST=$(POWER_NETLIST) TOP=nleq LIBERTY="$(TYPICAL_LIBS)" SDC=$(FUNC_SDC) SPEF=$(POWER_SPEF) \
	      SAIF=$(METRICS)/power/$$test.pins.saif SCOPE=nleq_tb/dut PERIOD_NS=$(PERIOD_NS) \
	      REPORT=$(METRICS)/power/$$test.json ANNOTATION=$(METRICS)/power/$$test.annotation \
	      timeout $(TOOL_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/power.tcl \
	      || { echo "FAIL: power analysis of $$test failed or timed out"; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/power_ratios.py --folder $(METRICS)/power --netlist $(POWER_NETLIST) \
	    --spef "$(POWER_SPEF)" --known-idle $(KNOWN_IDLE_TEST) --targets $(POWER_TARGETS) \
	    --idle-limit $(IDLE_LIMIT) --quarter-limit $(QUARTER_LIMIT) --sram-idle-limit $(SRAM_IDLE_LIMIT) \
	    --unknown-limit $(UNKNOWN_LIMIT) --out $(METRICS)/power.csv; \
	} 2>&1 | tee $(METRICS)/power.log

# Port registers' clock arrival against the mean over every register
# The clock report runs on the routed database, a session for each corner that
# sign-off times in the functional mode and for FF and SS in the shift mode,
# with the part's own constraints and macros' views.
PORT_SKEW_LIMIT_PS := 30
PORT_FUNC_CORNERS := SS TT FF
PORT_SHIFT_CORNERS := SS FF
metric-ports:
	@mkdir -p $(METRICS)/ports
	@rm -f $(METRICS)/ports.csv $(METRICS)/ports/*
	@{ for mode in func shift; do \
	    corners="$$([ $$mode = func ] && echo $(PORT_FUNC_CORNERS) || echo $(PORT_SHIFT_CORNERS))"; \
	    for corner in $$corners; do \
	      ODB=$(METRICS_LAYOUT) CORNER=$$corner SDC=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) \
	        REPORT=$(METRICS)/ports/$${mode}_$$corner.txt \
	        $(if $(MACRO_PRELUDE),SHARED_SCRIPT=flow/scripts/clock_report.tcl) timeout $(TOOL_TIMEOUT) \
	        $(OPENROAD_EXE) -exit $(or $(MACRO_PRELUDE),flow/scripts/clock_report.tcl) \
	        > $(METRICS)/ports/$${mode}_$$corner.log 2>&1 \
	        || { tail -3 $(METRICS)/ports/$${mode}_$$corner.log; echo "FAIL: clock report $$mode $$corner failed or timed out"; }; \
	    done; \
	  done; \
	  $(PYTHON) scripts/port_skew.py --limit-ps $(PORT_SKEW_LIMIT_PS) --out $(METRICS)/ports.csv \
	    --func $(foreach corner,$(PORT_FUNC_CORNERS),$(corner)=$(METRICS)/ports/func_$(corner).txt) \
	    --shift $(foreach corner,$(PORT_SHIFT_CORNERS),$(corner)=$(METRICS)/ports/shift_$(corner).txt); \
	} 2>&1 | tee $(METRICS)/ports.log

# Scan shift through every chain of the stitched netlist
metric-scan: $(CELL_MODELS)
	@mkdir -p $(METRICS)/scan
	@rm -f $(METRICS)/scan.csv $(METRICS)/scan/chains.f
	@{ $(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --liberty $(TYPICAL_LIBS) \
	    $(if $(SCAN_ORDER),--order $(SCAN_ORDER)) --table $(METRICS)/scan/chains.f && \
	  tools/scan_shift.sh --netlist $(SCAN_NETLIST) --table $(METRICS)/scan/chains.f \
	    --models $(CELL_MODELS) --work $(METRICS)/scan && \
	  $(PYTHON) scripts/scan_result.py --table $(METRICS)/scan/chains.f \
	    --log $(METRICS)/scan/scan_shift.log --netlist $(SCAN_NETLIST) --out $(METRICS)/scan.csv; \
	} 2>&1 | tee $(METRICS)/scan.log

# Power breakdown of the workload run
# The same scripts as the power check, with each instance, each net's load and
# the flops' clock-only power written out, then grouped.
BREAKDOWN ?= $(METRICS)/breakdown
BREAKDOWN_TEST := workload
.PHONY: power-breakdown
power-breakdown: $(CELL_MODELS)
	@mkdir -p $(BREAKDOWN)
	@rm -f $(BREAKDOWN)/*
	@{ $(PYTHON) scripts/activity_window.py tests/cases/$(BREAKDOWN_TEST).stim --period-ns $(PERIOD_NS) \
	    --out $(BREAKDOWN)/$(BREAKDOWN_TEST).window && \
	  tools/netlist_activity.sh --netlist $(POWER_NETLIST) --test $(BREAKDOWN_TEST) \
	    --window $(BREAKDOWN)/$(BREAKDOWN_TEST).window --models $(CELL_MODELS) \
	    --period-ns $(PERIOD_NS) --saif $(BREAKDOWN)/$(BREAKDOWN_TEST).saif && \
	  $(PYTHON) scripts/saif_pins.py $(POWER_NETLIST) $(BREAKDOWN)/$(BREAKDOWN_TEST).saif \
	    --out $(BREAKDOWN)/$(BREAKDOWN_TEST).pins.saif --summary $(BREAKDOWN)/$(BREAKDOWN_TEST).pins.txt && \
	  NETLIST=$(POWER_NETLIST) TOP=nleq LIBERTY="$(TYPICAL_LIBS)" SDC=$(FUNC_SDC) SPEF=$(POWER_SPEF) \
	    SAIF=$(BREAKDOWN)/$(BREAKDOWN_TEST).pins.saif SCOPE=nleq_tb/dut PERIOD_NS=$(PERIOD_NS) \
	    REPORT=$(BREAKDOWN)/design.json ANNOTATION=$(BREAKDOWN)/annotation.txt \
	    INSTANCE_REPORT=$(BREAKDOWN)/instances.json CLOCK_ONLY_REPORT=$(BREAKDOWN)/clock_only.json \
	    NET_REPORT=$(BREAKDOWN)/nets.csv \
	    timeout $(TOOL_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/power.tcl && \
	  $(PYTHON) scripts/power_breakdown.py $(POWER_NETLIST) --liberty $(TYPICAL_LIBS) \
	    --instances $(BREAKDOWN)/instances.json --clock-only $(BREAKDOWN)/clock_only.json \
	    --nets $(BREAKDOWN)/nets.csv --saif $(BREAKDOWN)/$(BREAKDOWN_TEST).saif --period-ns $(PERIOD_NS) \
	    --design-report $(BREAKDOWN)/design.json --out $(BREAKDOWN)/groups.csv \
	    --registers $(BREAKDOWN)/registers.csv; \
	} 2>&1 | tee $(BREAKDOWN)/breakdown.log
