# Checks of every landing

PLACED_ODB ?= $(RESULTS)/3_place.odb
PLACED_DEF ?= $(BUILD)/nleq_place.def
EQUIV_DIR ?= build/equiv
EARLY_DIR ?= build/signoff/early
CI_DIR ?= build/ci

.PHONY: equiv early ci ci-signoff model-test four-state

# Prove the placed netlist, with scan_en low, equal to the RTL
equiv: place
	$(EQUIV_SCRIPT) --odb $(PLACED_ODB) --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR)

# Hold the placed design's constraints and taps to the limits
early: place
	signoff run signoff/nleq.toml --early $(PLACED_DEF) --out $(EARLY_DIR) -j 4

# Run the testbench, mutants and coverage
ci-signoff:
	signoff run signoff/nleq.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 8

# One-line faults of the RTL that the bench must catch
# Each tests/faults/*.patch puts one fault into a copy of rtl/ and names, on a
# line 'test: NAME', the bench run that catches it. The run passes on the RTL
# and fails with a mismatch at the ports on each fault.
FAULT_DIR ?= build/faults
FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))
.PHONY: faults
faults:
	@test -n "$(FAULT_PATCHES)" || { echo "FAIL: no fault in tests/faults"; exit 1; }
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@status=0; \
	for fault in $(FAULT_PATCHES); do \
	  name=$$(basename $$fault .patch); \
	  tests=$$(sed -n 's/^test: //p' $$fault); \
	  if [ -z "$$tests" ]; then echo "FAIL: $$fault names no bench run"; status=1; continue; fi; \
	  mkdir -p $(FAULT_DIR)/$$name; \
	  cp -r rtl $(FAULT_DIR)/$$name/; \
	  if ! patch -d $(FAULT_DIR)/$$name -p1 --forward --no-backup-if-mismatch < $$fault; then \
	    echo "FAIL: $$fault does not apply"; status=1; continue; \
	  fi; \
	  $(PYTHON) scripts/eco_design.py design.json --rtl $(FAULT_DIR)/$$name/rtl --out $(FAULT_DIR)/$$name/design.json \
	    || { status=1; continue; }; \
	  for test in $$tests; do \
	    if [ ! -f $(FAULT_DIR)/clean/$$test.passed ]; then \
	      $(FAULT_BENCH_SCRIPT) --design design.json --test $$test --work $(FAULT_DIR)/clean --expect pass \
	        && touch $(FAULT_DIR)/clean/$$test.passed || status=1; \
	    fi; \
	    $(FAULT_BENCH_SCRIPT) --design $(FAULT_DIR)/$$name/design.json --test $$test --work $(FAULT_DIR)/$$name \
	      --expect fail || status=1; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "faults: each of $(words $(FAULT_PATCHES)) caught"; else echo "faults: FAILED"; fi; \
	exit $$status

# Simulate the RTL in four states: no control output unknown after reset
four-state:
	$(FOUR_STATE_SCRIPT)

# Check the reference model against its own cases
model-test:
	$(PYTHON) model/test_model.py

# Run every step, go on past a failure, and count the results
# place fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply (flow/scripts/check_place.tcl).
# The 1.25 GHz grade and its spare layout run through placement here, and the
# rest of their flows in make signoff, since routing them would take CI past
# its time. The metal-only change needs the routed spare layout, so CI runs
# only its testbench. The 128-context part runs its testbench and its flow
# through placement, with its floorplan check and early sign-off, and so does
# nleq_lp of release 1.5, whose testbench runs on its patched RTL, beside the
# check of its coefficient copies' clocking. nleq_lp_spare runs through
# placement with its checks, and its metal-only change, nleq_lp_metal, runs
# its testbench.
CI_STEPS := ci-signoff faults ci-eco model-test four-state place check-floorplan equiv early \
  fast-check-floorplan fast-early ci-metal spare-check-floorplan spare-early \
  ci-c128 c128-check-floorplan c128-early ci-lp lp-copy-gate lp-check-floorplan lp-early \
  lp-spare-check-floorplan lp-spare-early ci-lp-metal
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.txt $(CI_DIR)/summary.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started at $$(date +%T)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/steps.txt; \
	  echo "ci: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	done; \
	echo ""; \
	cat $(CI_DIR)/steps.txt; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

# Equivalence of the review draw's surviving mutant and the RTL, from reset
# The job finds a difference at lane 1's history write data in an idle cycle
# after a reset in mid-traffic (runs/040-mutant-proof.rst), so this fails.
.PHONY: mutant-equiv
mutant-equiv:
	tools/mutant_equiv.sh --stuck 1 --build build/mutant_equiv
