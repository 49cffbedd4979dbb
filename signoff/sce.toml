include = ["signoff/sce.limits.toml", "signoff/sce_common.toml"]
design = "design.json"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
