include = "signoff/nleq_fast.limits.toml"
name = "nleq_trial"
design = "build/metal/nleq_metal.json"

# Release 1.6, first step: release 1.3's change on nleq_spare's database with
# landings, judged with M1 and V1 held (make trial-signoff, its own output folder)
[files]
synth = "build/metal/synth/nleq.v"
def = "build/flow/results/asap7/nleq/trial/6_final.def"
gds = "build/flow/results/asap7/nleq/trial/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nleq_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nleq_shift.sdc"]

# Drivers and loads of every port, as in 1.0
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
workload = "+cases=build/metal/tests/cases +test=workload"

# Metal-only change on the landings
[frozen]
start = "build/trial/start.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "V7", "M8", "V8", "M9"]
reason = "the change rewires landed spare pins on V2 to V6 and M2 to M7 alone, so the base layers, M1, V1 and the masks above M7 stay those of its start"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
