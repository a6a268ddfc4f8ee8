# Release 1.4: a 128-context part on register files, in an outline of its own

# The context patch goes onto a copy of the RTL, the model, the tests and the
# testbench after the two patches of release 1.3. The part's copy then takes
# 128 as the top's default count, because sign-off reads the top with its
# default parameters. A second copy keeps the default of 256 for the proof
# that the patch leaves the 256-context part as it was. The model then writes
# every case of the part, its expected outputs for 128 contexts. Release 1.8
# adds the slicer's mend to the part's copy alone, after the 256-context copy
# is taken.
C128_PATCH := eco/contexts_128.patch
C128_BUILD := build/c128
C128_RTL := $(C128_BUILD)/rtl
C128_RTL256 := $(C128_BUILD)/rtl256
C128_DESIGN := $(C128_BUILD)/nleq_c128.json
C128_DESIGN256 := $(C128_BUILD)/nleq_c128_256.json
C128_SDC := constraints/nleq_c128_func.sdc
C128_SHIFT_SDC := constraints/nleq_c128_shift.sdc
C128_VARIANT := c128
C128_RESULTS := $(BUILD)/results/asap7/nleq/$(C128_VARIANT)
C128_LOGS := $(BUILD)/logs/asap7/nleq/$(C128_VARIANT)
C128_SOURCES = $(METAL_SOURCES) $(ECO_PATCH) $(METAL_PATCH) $(C128_PATCH) $(SLICER_PATCH) scripts/eco_design.py
C128_SCRIPTS = flow/scripts/units.tcl flow/scripts/vt_swap.tcl flow/scripts/scan_stitch.tcl \
  flow/fast/cts_repair.tcl flow/fast/scan_reorder.tcl flow/fast/region_off.tcl flow/spare/spare_cells.tcl \
  $(sort $(wildcard flow/c128/*.tcl)) views/nleq.lef
C128_MAKE = $(MAKE) --no-print-directory \
  DESIGN_JSON=$(C128_DESIGN) FUNC_SDC=$(C128_SDC) SHIFT_SDC=$(C128_SHIFT_SDC) FLOW_VARIANT=$(C128_VARIANT) \
  LAYOUT_CONFIG=flow/c128/config.mk LAYOUT_FILES="flow/config.mk flow/c128/config.mk $(C128_SCRIPTS)" \
  SYNTH_DIR=$(C128_BUILD)/synth SYNTH_TCL=tools/synth_rf.tcl SYNTH_EXTRA=tools/synth.tcl STAMPS=$(C128_BUILD)/stamps \
  STAGE_OUT=$(C128_BUILD) VIEWS=$(C128_BUILD)/views MACRO_PRELUDE=flow/c128/macro_views.tcl
C128_REPORT = SHARED_SCRIPT=$(1) $(OPENROAD_EXE) -exit flow/c128/macro_views.tcl

.PHONY: c128-rtl c128-synth c128-floorplan c128-place c128-cts c128-grt c128-route c128-eco c128-final \
  c128-views c128-check-floorplan c128-synth256 c128-equiv256 c128-straps c128-ir-place c128-early c128-classes c128-classes-1.1 c128-ir-final \
  c128-sram-report c128-clock-report c128-equiv c128-metrics c128-four-state c128-views-update \
  c128-layout-image c128-signoff

# Patched RTL, model, tests and testbench of the part
c128-rtl:
	$(call stage,c128-rtl,$(C128_SOURCES) mk/c128.mk,,$(C128_DESIGN) $(C128_DESIGN256),do-c128-rtl)

.PHONY: do-c128-rtl
do-c128-rtl:
	rm -rf $(C128_BUILD)/rtl $(C128_RTL256) $(C128_BUILD)/model $(C128_BUILD)/tests $(C128_BUILD)/tb \
	  $(C128_BUILD)/design.json
	mkdir -p $(C128_BUILD)
	cp -r rtl model tests tb design.json $(C128_BUILD)/
	for patch in $(ECO_PATCH) $(METAL_PATCH) $(C128_PATCH); do \
	  patch -d $(C128_BUILD) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp -r $(C128_RTL) $(C128_RTL256)
	patch -d $(C128_BUILD) -p1 --forward --no-backup-if-mismatch < $(SLICER_PATCH)
	sed -i 's/^\(  parameter CONTEXTS = \)256$$/\1128/' $(C128_RTL)/nleq.v
	test "$$(grep -c '^  parameter CONTEXTS = 128$$' $(C128_RTL)/nleq.v)" -eq 1
	rm -rf $(C128_BUILD)/tests/cases
	mkdir -p $(C128_BUILD)/tests/cases
	$(PYTHON) $(C128_BUILD)/model/gen_cases.py --contexts 128 --output $(C128_BUILD)/tests/cases
	$(PYTHON) scripts/eco_design.py $(C128_BUILD)/design.json --rtl $(C128_RTL) --out $(C128_DESIGN) \
	  --period-ns 0.888 --flow-config flow/c128/config.mk --sdc $(C128_SDC) --bench-root $(C128_BUILD) \
	  --macros fakeregfile_128x64 fakeregfile_64x64
	$(PYTHON) scripts/eco_design.py $(C128_BUILD)/design.json --rtl $(C128_RTL256) --out $(C128_DESIGN256)

# Run a stage of the part's layout
c128-synth c128-floorplan c128-place c128-cts c128-grt c128-route c128-eco c128-final c128-views \
  c128-check-floorplan: c128-rtl
	$(C128_MAKE) $(patsubst c128-%,%,$@)

# Synthesis of the patched RTL at 256 contexts, for the proof against 1.3
c128-synth256: c128-rtl
	$(call stage,c128-synth256,$(C128_DESIGN256) $(C128_PATCH) $(FUNC_SDC) $(SYNTH_TCL) tools/tools.mk,$(SYNTH_SETTINGS),$(C128_BUILD)/synth256/nleq.v,do-c128-synth256)

.PHONY: do-c128-synth256
do-c128-synth256:
	rm -rf $(C128_BUILD)/synth256
	mkdir -p $(C128_BUILD)/synth256
	$(SYNTH_EXE) $(SYNTH_TCL) $(C128_BUILD)/synth256 $(FUNC_SDC) \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(C128_DESIGN256)"))["files"]))') \
	  2>&1 | tee $(C128_BUILD)/synth256/synth.log
	@grep -E "^(cells|registers|area|worst slack)" $(C128_BUILD)/synth256/results.txt

# Prove the patched RTL at 256 contexts equal to 1.3's patched RTL
# The proof reads the 256-context copy through its synthesized netlist, with
# 1.3's RTL as the reference. The patch puts each SRAM wrapper inside a generate
# block named g_sram, which the netlist's names drop again for the proof.
c128-equiv256: c128-synth256 metal-rtl
	$(EQUIV_SCRIPT) --netlist $(C128_BUILD)/synth256/nleq.v --stages $(C128_BUILD)/synth256/stages \
	  --design $(METAL_DESIGN) --rename .g_sram.=. --out $(C128_BUILD)/equiv256

# Supply straps over each macro on the first placement
c128-straps: c128-place
	ODB=$(C128_RESULTS)/3_place.odb $(OPENROAD_EXE) -exit scripts/macro_straps.tcl | grep '^STRAPS' \
	  | tee $(C128_BUILD)/straps.txt

# Hold the placed constraints and taps to the part's limits
c128-early: c128-place
	signoff run signoff/nleq_c128.toml --early $(C128_BUILD)/nleq_place.def --out build/signoff/c128-early -j 4

# Static IR drop of the first placement, before routing
# The placed netlist runs the full-load case for its cells' activity, and each
# register file draws the power that the limits give it.
C128_MACRO_POWER := fakeregfile_128x64 4.0 fakeregfile_64x64 3.0
c128-ir-place: c128-place
	$(MAKE) --no-print-directory $(CELL_MODELS)
	mkdir -p $(C128_BUILD)/ir_place
	echo 'read_db $(C128_RESULTS)/3_place.odb' > $(C128_BUILD)/ir_place/netlist.tcl
	echo 'write_verilog -remove_cells {TAPCELL*} $(C128_BUILD)/ir_place/place.v' >> $(C128_BUILD)/ir_place/netlist.tcl
	$(OPENROAD_EXE) -exit $(C128_BUILD)/ir_place/netlist.tcl > $(C128_BUILD)/ir_place/netlist.log
	$(PYTHON) scripts/activity_window.py $(C128_BUILD)/tests/cases/workload.stim --period-ns 0.888 \
	  --out $(C128_BUILD)/ir_place/workload.window
	tools/netlist_activity.sh --netlist $(C128_BUILD)/ir_place/place.v --test workload \
	  --window $(C128_BUILD)/ir_place/workload.window --models $(CELL_MODELS) --period-ns 0.888 \
	  --saif $(C128_BUILD)/ir_place/workload.saif --bench-root $(C128_BUILD)
	$(PYTHON) scripts/saif_pins.py $(C128_BUILD)/ir_place/place.v $(C128_BUILD)/ir_place/workload.saif \
	  --out $(C128_BUILD)/ir_place/workload.pins.saif --summary $(C128_BUILD)/ir_place/workload.pins.txt
	ODB=$(C128_RESULTS)/3_place.odb SDC=$(C128_SDC) PROJECT_DIR=$(CURDIR) SCOPE=nleq_tb/dut \
	  SAIF=$(C128_BUILD)/ir_place/workload.pins.saif MACRO_POWER_MW="$(C128_MACRO_POWER)" \
	  OUT_DIR=$(C128_BUILD)/ir_place REPORT=$(C128_BUILD)/ir_place/ir.txt \
	  $(call C128_REPORT,scripts/ir_place.tcl) > $(C128_BUILD)/ir_place/ir.log \
	  || { tail -5 $(C128_BUILD)/ir_place/ir.log; exit 1; }
	cat $(C128_BUILD)/ir_place/ir.txt

# Static IR drop of the routed layout, with the worst over each file
# The routed netlist's full-load activity comes from make c128-metrics, and
# each register file draws the power that the limits give it, as sign-off
# takes it.
c128-ir-final: c128-metrics
	mkdir -p $(C128_BUILD)/ir_final
	ODB=$(C128_RESULTS)/6_final.odb SPEF=$(C128_RESULTS)/6_final.spef SDC=$(C128_SDC) PROJECT_DIR=$(CURDIR) \
	  SCOPE=nleq_tb/dut SAIF=$(C128_BUILD)/metrics/power/workload.pins.saif MACRO_POWER_MW="$(C128_MACRO_POWER)" \
	  OUT_DIR=$(C128_BUILD)/ir_final REPORT=$(C128_BUILD)/ir_final/ir.txt \
	  $(call C128_REPORT,scripts/ir_place.tcl) > $(C128_BUILD)/ir_final/ir.log \
	  || { tail -5 $(C128_BUILD)/ir_final/ir.log; exit 1; }
	cat $(C128_BUILD)/ir_final/ir.txt

# Worst path of each class on the routed layout
c128-classes: c128-final
	mkdir -p $(C128_BUILD)/cones
	ODB=$(C128_RESULTS)/6_final.odb SPEF=$(C128_RESULTS)/6_final.spef SDC=$(C128_SDC) \
	  REPORT=$(C128_BUILD)/cones/c128_888.txt \
	  $(call C128_REPORT,flow/scripts/slack_cones.tcl) > $(C128_BUILD)/cones/c128_888.log \
	  || { tail -5 $(C128_BUILD)/cones/c128_888.log; exit 1; }
	grep -q '^CONES result written' $(C128_BUILD)/cones/c128_888.log
	cat $(C128_BUILD)/cones/c128_888.txt

# The same table on release 1.1's routed layout at 888 ps, for the comparison
c128-classes-1.1: eco-final
	mkdir -p $(C128_BUILD)/cones
	ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef SDC=$(FUNC_SDC) \
	  REPORT=$(C128_BUILD)/cones/eco_888.txt \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/slack_cones.tcl > $(C128_BUILD)/cones/eco_888.log \
	  || { tail -5 $(C128_BUILD)/cones/eco_888.log; exit 1; }
	grep -q '^CONES result written' $(C128_BUILD)/cones/eco_888.log
	cat $(C128_BUILD)/cones/eco_888.txt

# Register-file clock pins, read paths and input hold, each corner in a session of its own
c128-sram-report: c128-final
	mkdir -p $(C128_BUILD)/sram
	for corner in $(SRAM_REPORT_CORNERS); do \
	  ODB=$(C128_RESULTS)/6_final.odb CORNER=$$corner SDC=$(C128_SDC) REPORT=$(C128_BUILD)/sram/$$corner.txt \
	    $(call C128_REPORT,flow/scripts/sram_clock_report.tcl) > $(C128_BUILD)/sram/$$corner.log \
	    || { tail -5 $(C128_BUILD)/sram/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(SRAM_REPORT_CORNERS),$(C128_BUILD)/sram/$(corner).txt)

# Clock tree figures
c128-clock-report: c128-final
	$(C128_MAKE) clock-report

# Prove the routed netlist, with scan_en low, equal to the part's RTL
c128-equiv: c128-final
	$(EQUIV_SCRIPT) --odb $(C128_RESULTS)/6_final.odb --stages $(C128_BUILD)/synth/stages \
	  --design $(C128_DESIGN) --out $(C128_BUILD)/equiv

# Measured targets at 888 ps, with the block's power targets, on the part's
# own testbench and cases
c128-metrics: c128-final
	$(MAKE) --no-print-directory metrics METRICS=$(C128_BUILD)/metrics PERIOD_NS=0.888 FUNC_SDC=$(C128_SDC) \
	  METRICS_LAYOUT=$(C128_RESULTS)/6_final.odb METRICS_NETLIST=$(C128_RESULTS)/6_final.v \
	  METRICS_SPEF=$(C128_RESULTS)/6_final.spef SCAN_ORDER=$(C128_RESULTS)/scan_chains_leaf.txt \
	  POWER_TARGETS=block BENCH_ROOT=$(C128_BUILD) SHIFT_SDC=$(C128_SHIFT_SDC) MACRO_PRELUDE=flow/c128/macro_views.tcl \
	  LAYOUT_LEFS="$(subst fakeram_256x64,fakeregfile_128x64,$(LAYOUT_LEFS))" \
	  TYPICAL_LIBS="$(subst fakeram_256x64,fakeregfile_128x64,$(TYPICAL_LIBS))"

# Four-state reset run of the part's RTL
c128-four-state: c128-rtl
	$(FOUR_STATE_SCRIPT) --rtl $(C128_RTL) --design $(C128_DESIGN)

# Views of release 1.8 kept in views/1.8/nleq_c128 (views/1.4 holds release
# 1.4's, built at its commit)
C128_COMMITTED_VIEWS := nleq.lef nleq_ss.lib nleq_tt.lib nleq_ff.lib nleq_func.sdc nleq_shift.sdc
C128_VIEWS_KEPT := views/1.8/nleq_c128
c128-views-update: c128-views
	mkdir -p $(C128_VIEWS_KEPT)
	cp $(addprefix $(C128_BUILD)/views/,$(C128_COMMITTED_VIEWS)) $(C128_VIEWS_KEPT)/
	$(PYTHON) scripts/lef_pin_table.py $(C128_VIEWS_KEPT)/nleq.lef --out doc/pins_1.4.rst

# Picture of the routed layout for the release notes
c128-layout-image: c128-final
	mkdir -p doc/images
	DEF=$(C128_RESULTS)/6_final.def IMAGE=doc/images/nleq_c128_layout.png IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  SHARED_SCRIPT=flow/scripts/picture.tcl $(OPENROAD) -exit flow/c128/macro_views.tcl

# 1.0's layout without its context SRAMs
# Sign-off holds the part's ports and their order along each edge to 1.0's
# final DEF. That DEF names the 256x64 SRAMs, which the part's views do not
# hold, so the check reads a copy with the three SRAMs taken out.
C128_PORTS_DEF := $(C128_BUILD)/ports_1.0.def
.PHONY: c128-ports do-c128-ports
c128-ports: final
	$(call stage,c128-ports,$(RESULTS)/6_final.def scripts/ports_def.tcl,$(LAYOUT_SETTINGS) $(LAYOUT_LEFS),$(C128_PORTS_DEF),do-c128-ports)

do-c128-ports:
	mkdir -p $(C128_BUILD)
	DEF_IN=$(RESULTS)/6_final.def DEF_OUT=$(C128_PORTS_DEF) LEFS="$(LAYOUT_LEFS)" REMOVE_MASTERS=fakeram_256x64 \
	  $(OPENROAD_EXE) -exit scripts/ports_def.tcl > $(C128_BUILD)/ports_1.0.log \
	  || { tail -5 $(C128_BUILD)/ports_1.0.log; exit 1; }
	grep '^ports_def: wrote' $(C128_BUILD)/ports_1.0.log

# Sign-off of the part and the project's own measurements
# Sign-off holds the part's ports and their order to 1.0's final DEF, so 1.0's
# layout is built first, and its ports are copied out.
c128-signoff:
	$(MAKE) --no-print-directory c128-ports c128-final c128-views
	status=0; \
	$(MAKE) --no-print-directory c128-check-floorplan || status=1; \
	$(MAKE) --no-print-directory c128-ir-place || status=1; \
	signoff run signoff/nleq_c128.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory c128-equiv256 || status=1; \
	$(MAKE) --no-print-directory c128-equiv || status=1; \
	$(MAKE) --no-print-directory c128-sram-report || status=1; \
	$(MAKE) --no-print-directory c128-four-state || status=1; \
	$(MAKE) --no-print-directory c128-metrics || status=1; \
	$(MAKE) --no-print-directory -o c128-metrics c128-ir-final || status=1; \
	exit $$status

# The part's lock, design and testbench, for every landing
.PHONY: ci-c128
ci-c128: c128-rtl
	signoff run signoff/nleq_c128.toml --only lock,design,bench --out build/signoff/ci-c128 -j 8
