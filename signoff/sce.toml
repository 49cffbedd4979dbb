include = "signoff/sce.limits.toml"
design = "design.json"

[files]
synth = "build/sce/synth.v"
odb = "build/sce/final.odb"
gds = "build/sce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
