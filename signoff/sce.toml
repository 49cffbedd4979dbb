include = "signoff/sce.limits.toml"
design = "design.json"

# The block has about 75,000 cells, and its gate-level runs and decks take longer than the defaults allow.
patience = 3

# The flow's build folder, which a development run may point elsewhere
[vars]
build = "build/sce"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Every port faces a neighbour's buffered register about 20 um away
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift at 200 MHz, half a period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in the layout"
