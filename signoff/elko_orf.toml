# Sign-off configuration of the top level
include = "signoff/elko_orf.limits.toml"
design = "designs/elko_orf.json"

[files]
synth = "build/elko_orf/synth.v"
def = "build/elko_orf/final.def"
gds = "build/elko_orf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elko_orf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elko_orf/shift.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/elko_orf/lanes_off.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
