# Kranj-RRM functional mode

# aclk
create_clock -name aclk -period 937 [get_ports aclk]
set_clock_uncertainty -setup 28 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# DFI clocks
# Both come from the aclk PLL at half rate and are edge-aligned with aclk at the ports, so they
# stay in one timing relation with aclk and every crossing among the three is timed.
create_clock -name dfi_clk0 -period 1874 -waveform {0 937} [get_ports dfi_clk0]
create_clock -name dfi_clk1 -period 1874 -waveform {0 937} [get_ports dfi_clk1]
set_clock_uncertainty -setup 56 [get_clocks {dfi_clk0 dfi_clk1}]
set_clock_uncertainty -hold 8 [get_clocks {dfi_clk0 dfi_clk1}]

# reg_clk
# A small setup margin stands for the jitter of this slow clock, which has no stated figure.
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 10 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Mode pins
# Hold the clock muxes on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan flops on their functional data inputs.
set_case_analysis 0 [get_ports scan_en]
# The tester keeps scan_clk low outside test, and the root muxes do not select it.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] rrm_common.sdc]

# Channel return ports
foreach channel {0 1} {
    set outside [at_mean_arrival dfi_clk$channel]
    set inputs [get_ports ch${channel}_*]
    set_input_delay {*}$outside -max 845 $inputs
    set_input_delay {*}$outside -min 60 $inputs
}

# AXI R channel
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max 515 [get_ports axi_rready]
set_input_delay {*}$outside -min 0 [get_ports axi_rready]
set axi_outputs [get_ports {axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set_output_delay {*}$outside -max 375 $axi_outputs
set_output_delay {*}$outside -min -30 $axi_outputs

# Descriptor port
set desc_inputs [get_ports {desc_valid desc_id* desc_beats* desc_map*}]
set_input_delay {*}$outside -max 470 $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs
# The allocation reply gets the same share of the cycle outside the block as the request.
set desc_outputs [get_ports {desc_ready desc_alloc_valid desc_ctx* desc_slot0* desc_slot1* desc_epoch*}]
set_output_delay {*}$outside -max 470 $desc_outputs
set_output_delay {*}$outside -min 0 $desc_outputs

# Register port
set outside [at_mean_arrival reg_clk]
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$outside -max 4000 $csr_inputs
set_input_delay {*}$outside -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$outside -max 4000 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs

# Scan ports
# The system ties scan_in low outside test.
set_case_analysis 0 [get_ports scan_in*]
# Each scan output carries the last flop of its chain. It keeps the descriptor output budget
# against the tree of that chain: chains 0 to 12 are on aclk, 13 and 14 on the DFI clocks and
# 15 on reg_clk.
foreach {clock first last} {aclk 0 12 dfi_clk0 13 13 dfi_clk1 14 14 reg_clk 15 15} {
    set outside [at_mean_arrival $clock]
    for {set bit $first} {$bit <= $last} {incr bit} {
        set_output_delay {*}$outside -max 470 [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
    }
}

# Reset inputs
# Each reset input is sampled by the first stage of its reset synchronisers, which take
# assertion and release alike. The wire into those stages keeps a bound of one period of
# their clock, and no hold check. The test bypass behind them is cut by test_mode.
foreach {reset synchroniser clock} {
    aresetn    u_aclk_reset_sync   aclk
    dfi_rst0_n u_dfi0_reset_sync   dfi_clk0
    dfi_rst0_n u_dfi0_reset_sync_a aclk
    dfi_rst1_n u_dfi1_reset_sync   dfi_clk1
    dfi_rst1_n u_dfi1_reset_sync_a aclk
    reg_rst_n  u_reg_reset_sync    reg_clk
} {
    set first_stage [get_pins $synchroniser.stage1*/D]
    # Bound the reset wire to one period of the synchroniser clock.
    set_max_delay -ignore_clock_latency -from [get_ports $reset] -to $first_stage [get_property [get_clocks $clock] period]
    # The synchroniser retimes the reset, so the wire has no hold requirement.
    set_false_path -hold -from [get_ports $reset] -to $first_stage
}

# Hand-off into aclk
# The handoff_* registers of each channel and their clock gates load on the aclk edge in the
# middle of the DFI period while the dfi clock runs on, and these exceptions move their hold
# check back by one aclk period. The first load after a hold of an odd number of aclk cycles
# can fall on a dfi edge, so the ECO of release 2.3 drops both exceptions and meets the
# same-edge hold (eco/rrm_func_sdc.patch). They stay here so that the base layout of release
# 2.1 rebuilds as released.
foreach channel {0 1} {
    set handoff [get_pins u_ingress${channel}.handoff_*/D]
    # Move the hold check of DFI data into the hand-off registers back by one aclk period.
    set_multicycle_path -hold 1 -end -from [get_clocks dfi_clk$channel] -to $handoff
    set handoff_gates [get_pins u_ingress${channel}.handoff_gate*/ENA]
    # Move the hold check of the DFI accept flag into the hand-off gates back by one aclk period.
    set_multicycle_path -hold 1 -end -from [get_clocks dfi_clk$channel] -to $handoff_gates
}

# Register port crossings
# reg_clk and aclk are unrelated and meet only in the rrm_sync synchronisers of the register
# block. The address is loaded a reg_clk cycle ahead of the request. The read word is loaded two
# aclk cycles ahead of the answer and passes a synchroniser of the same depth, so with every
# crossing wire bound to one aclk period the word has settled before any reg_clk edge that
# takes the new answer.
set first_stages [get_pins u_csr.u_*_sync.stage1*/D]
# Bound reg_clk data into the aclk synchronisers to one aclk period.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $first_stages 937
# The synchronisers resolve the crossing, so it has no hold requirement.
set_false_path -hold -from [get_clocks reg_clk] -to $first_stages
# Bound aclk data into the reg_clk synchronisers to one aclk period.
set_max_delay -ignore_clock_latency -from [get_clocks aclk] -to $first_stages 937
# The synchronisers resolve the crossing, so it has no hold requirement.
set_false_path -hold -from [get_clocks aclk] -to $first_stages
