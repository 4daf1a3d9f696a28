# Kranj-RRM sign-off limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates for the IR-drop analysis
[power]
macro_mw.sram_128x64_2clk = 2.5
macro_mw.sram_128x64_1clk = 1.5

# Setup at SS 0.63 V 100 C, hold at all three corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "dfi_clk*"
modes = ["func"]
period_ns = 1.874
uncertainty_ns = [0.008, 0.056]

# The register clock has no stated setup uncertainty
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]

# Channel returns, west edge
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.060, 0.845]

# R channel, east edge
[[timing.port]]
name = "axi_rready"
modes = ["func"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "axi_r*"
modes = ["func"]
output_ns = [-0.030, 0.375]

# Descriptors and register port, north edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained R throughput from the workload run
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# Outline fixed at RTL freeze: die 182.574 um by 123.120 um, 1.5:1 wide west to east
[[goal]]
figure = "die_area_um2"
min = 22478.0
max = 22479.0

[[goal]]
figure = "die_width_um"
min = 182.570
max = 182.578

[[goal]]
figure = "die_height_um"
min = 123.116
max = 123.124
