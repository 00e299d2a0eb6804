include = ["signoff/blackbuck_cmd.limits.toml", "signoff/coverage.toml"]
design = "design.json"
related_clocks = [["clk", "clk_reg"]]
# about 270,000 cells and 46,000 flops after routing, four to five times the planned size, so every tool gets four times its time-out
patience = 4

# the flow's build folder; another pass is judged with -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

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

# in functional mode the scan ports still reach flops (scan_in a flop's SI behind its mux, scan_out a
# chain's last flop), so they take the 0.4 ns budget of the west neighbour's ports that the SDC gives them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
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

# output bits that the interface defines as 0 (doc/interface.rst): coef_info's bits 1:0 (a beat
# starts at a multiple of four levels) and 15:13, the decision's bits 15:12, and the AXI responses,
# which are always OKAY
[[allow]]
what = "constant_output"
names = ["coef_info[0]", "coef_info[1]", "coef_info[13]", "coef_info[14]", "coef_info[15]", "dec_data[12]", "dec_data[13]", "dec_data[14]", "dec_data[15]", "s_axi_bresp", "s_axi_rresp"]
reason = "the interface fixes these bits at 0: coef_info 1:0 and 15:13, the decision's 15:12, and OKAY on every AXI response"

[[allow]]
what = "unread_input"
names = ["desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "the descriptor's bits 31:29 are reserved and the block ignores them (doc/interface.rst)"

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

# the chip's M7 meets every M7 strap at its north and south ends only, as the power grid stage
# lists them (reports/power_sources.toml)
[power.sources]
VDD = [["M7", 409.088, 0.272], ["M7", 409.088, 294.298], ["M7", 402.688, 0.272], ["M7", 402.688, 294.298], ["M7", 396.288, 0.272], ["M7", 396.288, 294.298], ["M7", 389.888, 0.272], ["M7", 389.888, 294.298], ["M7", 383.488, 0.272], ["M7", 383.488, 294.298], ["M7", 377.088, 0.272], ["M7", 377.088, 294.298], ["M7", 370.688, 0.272], ["M7", 370.688, 294.298], ["M7", 364.288, 0.272], ["M7", 364.288, 294.298], ["M7", 357.888, 0.272], ["M7", 357.888, 294.298], ["M7", 351.488, 0.272], ["M7", 351.488, 294.298], ["M7", 345.088, 0.272], ["M7", 345.088, 294.298], ["M7", 338.688, 0.272], ["M7", 338.688, 294.298], ["M7", 332.288, 0.272], ["M7", 332.288, 294.298], ["M7", 325.888, 0.272], ["M7", 325.888, 294.298], ["M7", 319.488, 0.272], ["M7", 319.488, 294.298], ["M7", 313.088, 0.272], ["M7", 313.088, 294.298], ["M7", 306.688, 0.272], ["M7", 306.688, 294.298], ["M7", 300.288, 0.272], ["M7", 300.288, 294.298], ["M7", 293.888, 0.272], ["M7", 293.888, 294.298], ["M7", 287.488, 0.272], ["M7", 287.488, 294.298], ["M7", 281.088, 0.272], ["M7", 281.088, 294.298], ["M7", 274.688, 0.272], ["M7", 274.688, 294.298], ["M7", 268.288, 0.272], ["M7", 268.288, 294.298], ["M7", 261.888, 0.272], ["M7", 261.888, 294.298], ["M7", 255.488, 0.272], ["M7", 255.488, 294.298], ["M7", 249.088, 0.272], ["M7", 249.088, 294.298], ["M7", 242.688, 0.272], ["M7", 242.688, 294.298], ["M7", 236.288, 0.272], ["M7", 236.288, 294.298], ["M7", 229.888, 0.272], ["M7", 229.888, 294.298], ["M7", 223.488, 0.272], ["M7", 223.488, 294.298], ["M7", 217.088, 0.272], ["M7", 217.088, 294.298], ["M7", 210.688, 0.272], ["M7", 210.688, 294.298], ["M7", 204.288, 0.272], ["M7", 204.288, 294.298], ["M7", 197.888, 0.272], ["M7", 197.888, 294.298], ["M7", 191.488, 0.272], ["M7", 191.488, 294.298], ["M7", 185.088, 0.272], ["M7", 185.088, 294.298], ["M7", 178.688, 0.272], ["M7", 178.688, 294.298], ["M7", 172.288, 0.272], ["M7", 172.288, 294.298], ["M7", 165.888, 0.272], ["M7", 165.888, 294.298], ["M7", 159.488, 0.272], ["M7", 159.488, 294.298], ["M7", 153.088, 0.272], ["M7", 153.088, 294.298], ["M7", 146.688, 0.272], ["M7", 146.688, 294.298], ["M7", 140.288, 0.272], ["M7", 140.288, 294.298], ["M7", 133.888, 0.272], ["M7", 133.888, 294.298], ["M7", 127.488, 0.272], ["M7", 127.488, 294.298], ["M7", 121.088, 0.272], ["M7", 121.088, 294.298], ["M7", 114.688, 0.272], ["M7", 114.688, 294.298], ["M7", 108.288, 0.272], ["M7", 108.288, 294.298], ["M7", 101.888, 0.272], ["M7", 101.888, 294.298], ["M7", 95.488, 0.272], ["M7", 95.488, 294.298], ["M7", 89.088, 0.272], ["M7", 89.088, 294.298], ["M7", 82.688, 0.272], ["M7", 82.688, 294.298], ["M7", 76.288, 0.272], ["M7", 76.288, 294.298], ["M7", 69.888, 0.272], ["M7", 69.888, 294.298], ["M7", 63.488, 0.272], ["M7", 63.488, 294.298], ["M7", 57.088, 0.272], ["M7", 57.088, 294.298], ["M7", 50.688, 0.272], ["M7", 50.688, 294.298], ["M7", 44.288, 0.272], ["M7", 44.288, 294.298], ["M7", 37.888, 0.272], ["M7", 37.888, 294.298], ["M7", 31.488, 0.272], ["M7", 31.488, 294.298], ["M7", 25.088, 0.272], ["M7", 25.088, 294.298], ["M7", 18.688, 0.272], ["M7", 18.688, 294.298], ["M7", 12.288, 0.272], ["M7", 12.288, 294.298], ["M7", 5.888, 0.272], ["M7", 5.888, 294.298]]
VSS = [["M7", 405.888, 0.272], ["M7", 405.888, 294.298], ["M7", 399.488, 0.272], ["M7", 399.488, 294.298], ["M7", 393.088, 0.272], ["M7", 393.088, 294.298], ["M7", 386.688, 0.272], ["M7", 386.688, 294.298], ["M7", 380.288, 0.272], ["M7", 380.288, 294.298], ["M7", 373.888, 0.272], ["M7", 373.888, 294.298], ["M7", 367.488, 0.272], ["M7", 367.488, 294.298], ["M7", 361.088, 0.272], ["M7", 361.088, 294.298], ["M7", 354.688, 0.272], ["M7", 354.688, 294.298], ["M7", 348.288, 0.272], ["M7", 348.288, 294.298], ["M7", 341.888, 0.272], ["M7", 341.888, 294.298], ["M7", 335.488, 0.272], ["M7", 335.488, 294.298], ["M7", 329.088, 0.272], ["M7", 329.088, 294.298], ["M7", 322.688, 0.272], ["M7", 322.688, 294.298], ["M7", 316.288, 0.272], ["M7", 316.288, 294.298], ["M7", 309.888, 0.272], ["M7", 309.888, 294.298], ["M7", 303.488, 0.272], ["M7", 303.488, 294.298], ["M7", 297.088, 0.272], ["M7", 297.088, 294.298], ["M7", 290.688, 0.272], ["M7", 290.688, 294.298], ["M7", 284.288, 0.272], ["M7", 284.288, 294.298], ["M7", 277.888, 0.272], ["M7", 277.888, 294.298], ["M7", 271.488, 0.272], ["M7", 271.488, 294.298], ["M7", 265.088, 0.272], ["M7", 265.088, 294.298], ["M7", 258.688, 0.272], ["M7", 258.688, 294.298], ["M7", 252.288, 0.272], ["M7", 252.288, 294.298], ["M7", 245.888, 0.272], ["M7", 245.888, 294.298], ["M7", 239.488, 0.272], ["M7", 239.488, 294.298], ["M7", 233.088, 0.272], ["M7", 233.088, 294.298], ["M7", 226.688, 0.272], ["M7", 226.688, 294.298], ["M7", 220.288, 0.272], ["M7", 220.288, 294.298], ["M7", 213.888, 0.272], ["M7", 213.888, 294.298], ["M7", 207.488, 0.272], ["M7", 207.488, 294.298], ["M7", 201.088, 0.272], ["M7", 201.088, 294.298], ["M7", 194.688, 0.272], ["M7", 194.688, 294.298], ["M7", 188.288, 0.272], ["M7", 188.288, 294.298], ["M7", 181.888, 0.272], ["M7", 181.888, 294.298], ["M7", 175.488, 0.272], ["M7", 175.488, 294.298], ["M7", 169.088, 0.272], ["M7", 169.088, 294.298], ["M7", 162.688, 0.272], ["M7", 162.688, 294.298], ["M7", 156.288, 0.272], ["M7", 156.288, 294.298], ["M7", 149.888, 0.272], ["M7", 149.888, 294.298], ["M7", 143.488, 0.272], ["M7", 143.488, 294.298], ["M7", 137.088, 0.272], ["M7", 137.088, 294.298], ["M7", 130.688, 0.272], ["M7", 130.688, 294.298], ["M7", 124.288, 0.272], ["M7", 124.288, 294.298], ["M7", 117.888, 0.272], ["M7", 117.888, 294.298], ["M7", 111.488, 0.272], ["M7", 111.488, 294.298], ["M7", 105.088, 0.272], ["M7", 105.088, 294.298], ["M7", 98.688, 0.272], ["M7", 98.688, 294.298], ["M7", 92.288, 0.272], ["M7", 92.288, 294.298], ["M7", 85.888, 0.272], ["M7", 85.888, 294.298], ["M7", 79.488, 0.272], ["M7", 79.488, 294.298], ["M7", 73.088, 0.272], ["M7", 73.088, 294.298], ["M7", 66.688, 0.272], ["M7", 66.688, 294.298], ["M7", 60.288, 0.272], ["M7", 60.288, 294.298], ["M7", 53.888, 0.272], ["M7", 53.888, 294.298], ["M7", 47.488, 0.272], ["M7", 47.488, 294.298], ["M7", 41.088, 0.272], ["M7", 41.088, 294.298], ["M7", 34.688, 0.272], ["M7", 34.688, 294.298], ["M7", 28.288, 0.272], ["M7", 28.288, 294.298], ["M7", 21.888, 0.272], ["M7", 21.888, 294.298], ["M7", 15.488, 0.272], ["M7", 15.488, 294.298], ["M7", 9.088, 0.272], ["M7", 9.088, 294.298], ["M7", 2.688, 0.272], ["M7", 2.688, 294.298]]

# the outline at RTL freeze (commit 57dd776's RTL): 412.398 x 294.570 um, sized by the plan's
# utilization definition (cells and macros over the core less the keep-out, 52% at the floorplan)
[[goal]]
figure = "die_area_um2"
max = 121481.0

# throughput of the unit classes between the locked ones, in proportion to 192 cycles for 64 samples
[[goal]]
figure = "bench_class128_cycles"
max = 384

[[goal]]
figure = "bench_class512_cycles"
max = 1536
