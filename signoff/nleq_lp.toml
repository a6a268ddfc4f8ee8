include = "signoff/nleq.limits.toml"
name = "nleq_lp"
design = "build/lp/design.json"

# Release 1.5: 1.1's RTL with the coefficient copy enable, laid out afresh at
# 888 ps for power and area in an outline of its own
[files]
synth = "build/lp/synth/nleq.v"
def = "build/flow/results/asap7/nleq/lp/6_final.def"
gds = "build/flow/results/asap7/nleq/lp/6_final.gds"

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
workload = "test=workload"

# Ports of 1.0 in 1.0's order on each edge
[frozen]
start = "build/flow/results/asap7/nleq/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "the part takes 1.0's ports and their order along the west and east edges into an outline of its own that fits 1.0's slot"

# Hand-off views of release 1.5
[[rebuilt]]
committed = "views/1.5/nleq.lef"
built = "build/lp/views/nleq.lef"

[[rebuilt]]
committed = "views/1.5/nleq_*.lib"
built = "build/lp/views/nleq_*.lib"

[[rebuilt]]
committed = "views/1.5/nleq_func.sdc"
built = "build/lp/views/nleq_func.sdc"

[[rebuilt]]
committed = "views/1.5/nleq_shift.sdc"
built = "build/lp/views/nleq_shift.sdc"
