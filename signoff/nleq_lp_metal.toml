include = "signoff/nleq.limits.toml"
name = "nleq_lp_metal"
design = "build/lp_metal/nleq_lp_metal.json"

# Release 1.8: nleq_lp with the coefficient clip flags and the slicer's mend,
# laid out afresh with nleq_lp's recipe in its slot (releases 1.6 and 1.7 made
# the flags as a metal-only change on nleq_lp_spare)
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

# nleq_lp's slot
[frozen]
start = "build/flow/results/asap7/nleq/lp/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the part replaces nleq_lp in its slot, so ports, pins, their order and the outline stay nleq_lp's"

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
