include = "signoff/nleq_fast.limits.toml"
name = "nleq_spare"
design = "build/spare/design.json"

# Release 1.3: the grade's RTL laid out afresh at 800 ps with spare cells, in 1.0's outline
[files]
synth = "build/spare/synth/nleq.v"
def = "build/flow/results/asap7/nleq/spare/6_final.def"
gds = "build/flow/results/asap7/nleq/spare/6_final.gds"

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
workload = "test=workload"

# Same slot as 1.0
[frozen]
start = "build/flow/results/asap7/nleq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the SoC takes either grade into 1.0's slot, so ports, pins, their order and the outline stay 1.0's"

# Hand-off views: the abstract, written whole, is shared with the metal-only change
[[rebuilt]]
committed = "views/1.3/nleq.lef"
built = "build/spare/views/nleq.lef"
