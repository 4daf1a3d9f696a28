# Kranj-RRM scan shift mode

# scan_clk
# Every clock tree is driven by scan_clk through its root mux in this mode.
# A small setup margin stands for the tester clock jitter, which has no stated figure.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 10 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode pins
# Select scan_clk at the root of every tree.
set_case_analysis 1 [get_ports test_mode]
# Select the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are deselected at every root mux, and the tester holds them low.
set_case_analysis 0 [get_ports {aclk dfi_clk0 dfi_clk1 reg_clk}]

source [file join [file dirname [info script]] rrm_common.sdc]

# Scan ports
# The tester drives and strobes the chains at 100 MHz. Each end of a chain gets 40% of the
# shift period outside the block, the same share as the register port.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The functional ports, the resets included, may change while the tester shifts. They get the
# same budget against scan_clk, so their paths into the clock gate enables and the reset
# synchronisers' first stages, and out to the functional outputs, are timed in this mode. Their
# paths into the D pins of scan flops, which a shift never captures, are cut below.
set held_inputs [get_ports {ch0_* ch1_* desc_valid desc_id* desc_beats* desc_map* csr_req csr_write
                            csr_addr* csr_wdata* axi_rready aresetn dfi_rst0_n dfi_rst1_n reg_rst_n}]
set_input_delay {*}$outside -max 4000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set held_outputs [get_ports {axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast desc_ready
                             desc_alloc_valid desc_ctx* desc_slot0* desc_slot1* desc_epoch* csr_ack
                             csr_rdata*}]
set_output_delay {*}$outside -max 4000 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs

# Functional inputs into the scan flops
# scan_en selects the scan input of every scan flop in this mode, so what a functional input
# brings to a D pin is never captured. The kit's scan flop checks D whatever SE holds, and those
# checks asked for 2,473 hold buffers at FF in release 1.1. A clocked input keeps its hold check
# as long as it keeps a setup path, so both are cut together, and only on the paths from these
# inputs to the D pins of scan flops that they reach with test_mode and scan_en held. SI pins,
# gate enables and the reset synchronisers' first stages keep their checks. The scan shift
# simulation toggles every functional input at every edge and proves the chains regardless.
set scan_data [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == input && name == D"] {
    dict set scan_data [get_full_name $pin] 1
}

# Find the scan flops' D pins that some inputs reach
# An empty list would turn the false path into one from the whole port, so it stops the read.
proc scan_data_reached {inputs scan_data} {
    set pins [lmap pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
        if {![dict exists $scan_data [get_full_name $pin]]} continue
        set pin
    }]
    if {![llength $pins]} { error "rrm_shift.sdc: [get_full_name [lindex $inputs 0]] and the rest reach no scan flop" }
    return $pins
}

foreach pattern {ch0_* ch1_* {desc_valid desc_id* desc_beats* desc_map*} {csr_req csr_write csr_addr* csr_wdata*} axi_rready} {
    set inputs [get_ports $pattern]
    # Cut the channel, descriptor, register port and axi_rready data at the scan flops' D pins.
    set_false_path -from $inputs -to [scan_data_reached $inputs $scan_data]
}
set resets [get_ports {aresetn dfi_rst0_n dfi_rst1_n reg_rst_n}]
# Cut the resets, which pass the test bypass of their synchronisers, at the scan flops' D pins.
set_false_path -from $resets -to [scan_data_reached $resets $scan_data]

# Hand-off registers
# scan_en selects the scan input of every scan flop in this mode, so the functional data of
# the hand-off registers is never captured. Their D paths cross from a DFI tree into the aclk
# tree, both driven by scan_clk here, and would otherwise ask for hold buffers that serve no
# purpose. The scan shift simulation proves the chains without them.
# Cut the functional data paths into the hand-off registers while shifting.
set_false_path -to [get_pins u_ingress*.handoff_*/D]
