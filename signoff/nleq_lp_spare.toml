include = "signoff/nleq.limits.toml"
name = "nleq_lp_spare"
design = "build/lp_spare/mend/nleq_lp_spare.json"

# Release 1.6: nleq_lp's RTL and recipe laid out afresh with landed spare
# groups, in nleq_lp's outline; release 1.8 mends the slicer on release 1.7's
# routed layout, and synth is the mended RTL's synthesis
[files]
synth = "build/lp_spare/mend/synth/nleq.v"
def = "build/flow/results/asap7/nleq/lp_spare/6_final.def"
gds = "build/flow/results/asap7/nleq/lp_spare/6_final.gds"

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
workload = "+cases=build/lp_spare/mend/tests/cases +test=workload"

# nleq_lp's slot
[frozen]
start = "build/flow/results/asap7/nleq/lp/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the part replaces nleq_lp in its slot, so ports, pins, their order and the outline stay nleq_lp's"
