# Tools for each step

# Synthesis: the program and the script it runs
# It is called as: $(SYNTH_EXE) $(SYNTH_TCL) OUT_DIR SDC RTL_FILE...
SYNTH_EXE ?= gatesyn
SYNTH_TCL ?= tools/synth.tcl

# Placement and routing, run by the layout flow and the layout scripts
OPENROAD_EXE ?= $(shell command -v laypnr)

# Simulation and equivalence
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Equivalence of the placed netlist and the RTL, called as:
# $(EQUIV_SCRIPT) --odb PLACED.odb --stages SYNTH_STAGES --out OUT_DIR
EQUIV_SCRIPT ?= tools/equiv.sh

# Four-state reset simulation of the RTL
FOUR_STATE_SCRIPT ?= tools/four_state_reset.sh

# One bench run of a design description's RTL, expecting a pass or a caught
# fault, called as:
# $(FAULT_BENCH_SCRIPT) --design DESIGN.json --test NAME --work FOLDER --expect pass|fail
FAULT_BENCH_SCRIPT ?= tools/fault_bench.sh
