include = "signoff/rrm.limits.toml"
name = "rrm_load"
design = "eco/design_load.json"

# The timing audit at SS ran past the 60-minute time-out on the 60,000-cell layout of run 21
patience = 3

# The dfi clocks are aclk divided by two from the same PLL, edge-aligned at the ports
related_clocks = [["aclk", "dfi_clk0", "dfi_clk1"]]

[files]
synth = "build/rrm_load/1_synth.v"
def = "build/rrm_load/6_final.def"
gds = "build/rrm_load/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/rrm_load/constraints/rrm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rrm_load/constraints/rrm_shift.sdc"]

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

# SRAM views, written again by views/gen_sram_views.py into build/rrm/views
[[rebuilt]]
committed = "views/sram_128x64_*.lef"
built = "build/rrm/views/sram_128x64_*.lef"

[[rebuilt]]
committed = "views/sram_128x64_*.lib"
built = "build/rrm/views/sram_128x64_*.lib"

[[rebuilt]]
committed = "views/sram_128x64_*.sv"
built = "build/rrm/views/sram_128x64_*.sv"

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

[[allow]]
what = "unread_input"
names = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "CONTROL is the only writable register and holds bits 2:0, so the other bits of a write are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; functional mode holds scan_en low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["aresetn", "reg_rst_n", "dfi_rst0_n", "dfi_rst1_n"]
to = ["u_aclk_reset_sync.stage1", "u_reg_reset_sync.stage1", "u_dfi0_reset_sync.stage1", "u_dfi0_reset_sync_a.stage1", "u_dfi1_reset_sync.stage1", "u_dfi1_reset_sync_a.stage1"]
reason = "each raw reset is sampled by the two-flop synchronisers of the clocks it resets, which assert and release on clock edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["dfi_rst0_n", "dfi_rst1_n"]
reason = "the raw reset reaches the ingress flops only through the test-mode bypass of its synchroniser, which test_mode = 0 holds off in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr.request_address", "u_csr.control", "u_csr.answer", "u_csr.answer_data"]
reason = "register-port handshake between reg_clk and aclk; the address and read word are held a cycle before their request or answer and pass two-flop synchronisers"

# Release 2.5 is a new layout of the patched RTL
# The loader and the queues' candidates change, so the whole flow runs again from synthesis. The
# block keeps the ports, pin shapes, pin order and outline of release 2.4, so that a top that
# placed release 2.4 takes release 2.5 unchanged.
[frozen]
start = "build/rrm_ready/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of changed RTL: the ports, pins and outline of release 2.4 stay, so the top is unchanged"

# Standard-cell power on the workload, at least 20% below release 1.1's 27.612 mW (run 25)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.089
