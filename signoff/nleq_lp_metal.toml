include = "signoff/nleq.limits.toml"
name = "nleq_lp_metal"
design = "build/lp_metal/nleq_lp_metal.json"

# Release 1.6: coefficient clip flags as a metal-only change on nleq_lp_spare's
# landed spares; release 1.8 adds the slicer's mend to the RTL, which
# nleq_lp_spare carries
[files]
synth = "build/lp_metal/synth/nleq.v"
def = "build/flow/results/asap7/nleq/lp_metal/6_final.def"
gds = "build/flow/results/asap7/nleq/lp_metal/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nleq_func.sdc"]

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
workload = "+cases=build/lp_metal/tests/cases +test=workload"

# Metal-only change on nleq_lp_spare
[frozen]
start = "build/flow/results/asap7/nleq/lp_spare/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "V7", "M8", "V8", "M9"]
reason = "the change rewires landed spare pins on V2 to V6 and M2 to M7 alone, so the base layers, M1, V1 and the masks above M7 stay those of nleq_lp_spare"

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

# Hand-off views of release 1.8 (views/1.6 and views/1.7 keep those releases' views, built at their commits)
[[rebuilt]]
committed = "views/1.8/nleq_lp_metal/nleq.lef"
built = "build/lp_metal/views/nleq.lef"

[[rebuilt]]
committed = "views/1.8/nleq_lp_metal/nleq_*.lib"
built = "build/lp_metal/views/nleq_*.lib"

[[rebuilt]]
committed = "views/1.8/nleq_lp_metal/nleq_func.sdc"
built = "build/lp_metal/views/nleq_func.sdc"

[[rebuilt]]
committed = "views/1.8/nleq_lp_metal/nleq_shift.sdc"
built = "build/lp_metal/views/nleq_shift.sdc"

[[rebuilt]]
committed = "views/1.8/nleq_lp_metal/nleq.v"
built = "build/lp_metal/views/nleq.v"
