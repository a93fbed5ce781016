include = "signoff/mynah_ntx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mynah_ntx.v"
def = "build/final/mynah_ntx.def"
gds = "build/final/mynah_ntx.gds"

[[mode]]
name = "func"
sdc = ["constraints/mynah_ntx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mynah_ntx.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
