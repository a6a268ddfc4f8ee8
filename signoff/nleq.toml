include = "signoff/nleq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nleq.v"
def = "build/flow/results/asap7/nleq/base/6_final.def"
gds = "build/flow/results/asap7/nleq/base/6_final.gds"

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

# Hand-off views kept in views/, equal to the ones that make views builds
[[rebuilt]]
committed = "views/nleq.lef"
built = "build/flow/views/nleq.lef"

[[rebuilt]]
committed = "views/nleq_*.lib"
built = "build/flow/views/nleq_*.lib"

[[rebuilt]]
committed = "views/nleq_func.sdc"
built = "build/flow/views/nleq_func.sdc"

[[rebuilt]]
committed = "views/nleq_shift.sdc"
built = "build/flow/views/nleq_shift.sdc"
