include = ["signoff/sbs.limits.toml", "signoff/sbs.power.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/flow"

# the sign-off tools read an older database schema than the layout tool writes, so the layout goes as DEF
[files]
synth = "$build/orfs/results/asap7/sbs/base/1_2_yosys.v"
def = "$build/orfs/results/asap7/sbs/base/6_final.def"
gds = "$build/orfs/results/asap7/sbs/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbs_shift.sdc"]

# scan chains are stitched by location during placement; the RTL holds scan_out at 0
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location during placement, and the RTL drives scan_out low"

# each macro at its specification figure, active every cycle
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.2
fakeregfile_128x64 = 1.5
