include = "signoff/sbs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sbs_synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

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
