include = "signoff/nleq_c128.limits.toml"
name = "nleq_c128"
design = "build/c128/nleq_c128.json"

# Release 1.4: the 128-context part on register files, in an outline of its
# own; release 1.8 adds the slicer's mend
[files]
synth = "build/c128/synth/nleq.v"
def = "build/flow/results/asap7/nleq/c128/6_final.def"
gds = "build/flow/results/asap7/nleq/c128/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nleq_c128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nleq_c128_shift.sdc"]

# Drivers and loads of every port, as in 1.0
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Register files with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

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
workload = "+cases=build/c128/tests/cases +test=workload"

# Ports of 1.0 in 1.0's order on each edge
[frozen]
start = "build/c128/ports_1.0.def"
keep = ["ports", "pin_order"]
reason = "the part takes 1.0's ports and their order along the west and east edges into an outline of its own; the start is 1.0's final DEF with its three 256x64 SRAMs taken out (make c128-ports), since the part's views do not hold 1.0's SRAMs"

# Hand-off views of release 1.8 (views/1.4 keeps release 1.4's, built at its commit)
[[rebuilt]]
committed = "views/1.8/nleq_c128/nleq.lef"
built = "build/c128/views/nleq.lef"

[[rebuilt]]
committed = "views/1.8/nleq_c128/nleq_*.lib"
built = "build/c128/views/nleq_*.lib"

[[rebuilt]]
committed = "views/1.8/nleq_c128/nleq_func.sdc"
built = "build/c128/views/nleq_func.sdc"

[[rebuilt]]
committed = "views/1.8/nleq_c128/nleq_shift.sdc"
built = "build/c128/views/nleq_shift.sdc"
