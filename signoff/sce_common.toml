# Modes, ports, crossings and views of the block, shared by the block's sign-off and the ECO's

# The block has about 75,000 cells, and its gate-level runs and decks take longer than the defaults allow.
patience = 3

# The flow's build folder, which a development run may point elsewhere
[vars]
build = "build/sce"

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

# Scan ports idle in func mode, still given half a core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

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

# Scan stitching puts a lockup latch where chain 7 or 8 passes from cfg_clk to core_clk flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between a cfg_clk and a core_clk flop of one scan chain"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the registers answer OKAY or SLVERR only, so the low response bit is always zero"

[[allow]]
what = "constant_output"
names = ["res_data[31]", "res_data[63]", "res_data[95]", "res_data[127]"]
reason = "results are canonical, below p < 2^31, so the top bit of every coefficient is zero"

# Reset pins, each through the two-stage synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "core_rst_n is asynchronous at the pin and passes the core_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.first_stage"]
modes = ["func"]
reason = "cfg_rst_n is asynchronous at the pin and passes the cfg_clk synchronizer"

# Hand-off views, which make handoff writes from the final layout and views/ keeps
[[rebuilt]]
committed = "views/sce.lef"
built = "$build/handoff/sce.lef"

[[rebuilt]]
committed = "views/sce_*.lib"
built = "$build/handoff/sce_*.lib"

[[rebuilt]]
committed = "views/sce.*.sdc"
built = "$build/handoff/sce.*.sdc"
