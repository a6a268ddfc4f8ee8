include = "signoff/nleq.limits.toml"
name = "nleq-eco"
design = "build/eco/design.json"

# Release 1.1: the 1.0 layout with a clock gate on each SRAM clock pin
[files]
synth = "build/eco/synth/nleq.v"
def = "build/flow/results/asap7/nleq/eco/6_final.def"
gds = "build/flow/results/asap7/nleq/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nleq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nleq_shift.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SRAM macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and scan_out is tied low until then"

[power]
workload = "test=workload"

# Unchanged since 1.0's final layout
[frozen]
start = "build/flow/results/asap7/nleq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO adds cells and wires but moves no port, pin or placed cell of 1.0"

# Goals of the ECO
# No placed cell of 1.0 moves, and the SRAMs draw less than 1.0's 39.9 mW at
# the full-load workload (run 020).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "macro_power_mw"
max = 39.8

[[goal]]
figure = "macro_power_share"
value = "macro_power_mw / power_mw"

# Hand-off views: the abstract equals 1.0's, and views/1.1 holds the rest
[[rebuilt]]
committed = "views/nleq.lef"
built = "build/eco/views/nleq.lef"

[[rebuilt]]
committed = "views/1.1/nleq_*.lib"
built = "build/eco/views/nleq_*.lib"

[[rebuilt]]
committed = "views/1.1/nleq_func.sdc"
built = "build/eco/views/nleq_func.sdc"

[[rebuilt]]
committed = "views/1.1/nleq_shift.sdc"
built = "build/eco/views/nleq_shift.sdc"
