include = "signoff/blackbuck_cmd.limits.toml"
design = "design.json"
related_clocks = [["clk", "clk_reg"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the tester drives and samples the chains through the chip's pads, so each side gets a fifth of the 10 ns shift period
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the neighbours keep their distances in shift mode, so the functional budgets stand there too
[[timing.port]]
name = ["luma_*", "orig_*", "desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["coef_*", "rec_*", "dec_*"]
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.860]
output_ns = [0.0, 0.860]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
stages = 2
reason = "the core reset is asynchronous at the port and enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
stages = 2
reason = "the register reset is asynchronous at the port and enters a two-flop synchronizer on clk_reg"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan, the chains are stitched after placement, and the clock gates' test enables are joined to scan_en there"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[power]
workload = "test=workload"
