include = "signoff/rrm.limits.toml"
design = "design.json"

[files]
synth = "build/rrm/1_synth.v"
def = "build/rrm/6_final.def"
gds = "build/rrm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrm_shift.sdc"]

[[macro]]
name = "sram_128x64_2clk"
lef = "views/sram_128x64_2clk.lef"
lib = { SS = "views/sram_128x64_2clk_SS.lib", TT = "views/sram_128x64_2clk_TT.lib", FF = "views/sram_128x64_2clk_FF.lib" }
model = ["views/sram_128x64_2clk.sv"]

[[macro]]
name = "sram_128x64_1clk"
lef = "views/sram_128x64_1clk.lef"
lib = { SS = "views/sram_128x64_1clk_SS.lib", TT = "views/sram_128x64_1clk_TT.lib", FF = "views/sram_128x64_1clk_FF.lib" }
model = ["views/sram_128x64_1clk.sv"]

# Port budgets that the limits leave open, derived in the plan
[[timing.port]]
name = "desc_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "constant_output"
names = ["axi_rresp[0]"]
reason = "the block returns only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of RRESP is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; functional mode holds scan_en low"
