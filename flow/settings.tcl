# Flow settings for rrm

# Cells
# DFFHQN stays the only flop, so the scan swap to SDFH keeps every pin. The thin xp cells are
# barred as the platform does, to ease pin access.
set DONT_USE_CELLS {DFFHQx4_* DFFLQ* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
# The outline was sized from the netlist at RTL freeze (54% of the core, 1.5:1 wide west to
# east) and is fixed, so a later netlist changes the utilisation and never the outline.
set DIE_WIDTH 182.574
set DIE_HEIGHT 123.120
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t
set MACRO_PLACE_HALO {2.16 2.16}
set IO_PLACER_H {M4 M6}
set IO_PLACER_V {M5 M7}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAPCELL_DISTANCE 25

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set PDN_LAYERS {M8 M9}

# Power grid
# Rail straps every 5.4 um and a 10.8 um mesh keep the static drop under 3%.
set PDN_STRAP_WIDTH 1.6
set PDN_STRAP_PITCH 10.8
set PDN_RAIL_STRAP_PITCH 5.4
# Cuts across a stack onto the mesh. Four keep the M6 and M7 pieces under 640 nm and the M5
# pieces off the even multiples of 24 nm that the deck refuses.
set PDN_STACK_CUTS 4

# Scan
# The reset synchronisers stay plain flops, off the chains.
set SCAN_CELL SDFHx1
set SCAN_EXCLUDE {u_*_reset_sync*}

# Placement
set PLACE_DENSITY 0.62
set PORT_BUFFER BUFx2_ASAP7_75t_L
# Weight of each gated clock net in global placement, which pulls a gate's flops together
set GATE_NET_WEIGHT 16

# Spare cells
# Islands on a grid of 20 um steps leave every standard cell within 14 um of one, inside the
# 20 um reach, also in the strips beside the macro rows. Each island holds three scan flops,
# seventeen gates, two buffers and a delay cell, so one island serves a change the size of the
# counter freeze of release 1.1 (3 flops, 17 gates, 2 hold buffers). The flops take the tree
# around their island, except in the SPARE_TREE_ISLANDS islands nearest each smaller tree's
# flops, whose second and third flops take that tree.
set SPARE_PITCH {20 20}
set SPARE_REACH 20
set SPARE_ROWS 3
set SPARE_TREE_ISLANDS 2
set SPARE_CELLS {}
foreach cell {SDFHx1 SDFHx1 SDFHx1 NAND2x1 NAND2x1 NAND2x2 NOR2x1 NOR2x1 NOR2x2 NAND3x1 NOR3x1 AOI21x1 OAI21x1
              AOI22x1 OAI22x1 XOR2x1 XNOR2x1 INVx1 INVx1 INVx3 BUFx2 BUFx2 HB1xp67 TIEHIx1 TIELOx1} {
    lappend SPARE_CELLS ${cell}_ASAP7_75t_L
}

# Clock trees
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CTS_BUFFERS {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set CTS_MAX_SKEW 55
set CTS_PORT_BUFFER BUFx4_ASAP7_75t_L
set CTS_MACRO_BUFFER BUFx8_ASAP7_75t_L
set CTS_SPINE_BUFFER BUFx12f_ASAP7_75t_L
set CTS_PAD_BUFFER BUFx4_ASAP7_75t_L
set CTS_PAD_SIZES {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Pads are sized in pairs where one pad misses its aim by more than this, in ps
set CTS_PAD_TOLERANCE 4
set CTS_SCAN_BUFFER BUFx12f_ASAP7_75t_L
# Longest gap between the buffers of a scan clock branch, in um
set CTS_SCAN_SPACING 100
# Slice write clocks lead their capture registers by this much at SS, in ps
set CTS_WRITE_TAP 30
# Clock gate sizes, each with the largest load in fF that keeps its rise transition at TT
# under 45 ps, which leaves 15 ps of the 60 ps clock pin limit to the wire. ICGx5 reaches 60 ps
# at 36 fF, under the 40 fF that a cluster of 62 flops brings (run 28), so larger loads take
# ICGx8DC, up to its capacitance limit.
set CTS_GATE_SIZES {ICGx1_ASAP7_75t_L 5 ICGx2_ASAP7_75t_L 11 ICGx3_ASAP7_75t_L 16 ICGx4_ASAP7_75t_L 21.5
                    ICGx5_ASAP7_75t_L 26 ICGx8DC_ASAP7_75t_L 92}
# Gated flops are balanced to the tree's ungated registers within this many ps, in at most
# this many passes over the gates
set CTS_GATE_TOLERANCE 8
set CTS_GATE_PASSES 3
# A clock buffer under at least this many late gates is split in two
set CTS_GATE_SPLIT 4

# Timing modes
# A release built as an ECO may time its functional mode with its own constraints.
set TIMING_MODES [list func [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rrm_func.sdc"}] \
                      shift constraints/rrm_shift.sdc]
set TIMING_CORNERS {SS TT FF}

# Repair after the clock trees
# Setup is repaired to this slack in ps at SS, and hold at every corner and in both modes.
set SETUP_MARGIN 15
set HOLD_MARGIN 5
# Hold buffers may take up to this share of the standard-cell area, in percent
set HOLD_AREA_SHARE 8
# An ECO on a routed layout mends setup by threshold swaps alone, to this slack in ps and with
# at most this many swaps. The flow's extraction reads the ECO paths of release 2.3 about 19 ps
# slower than sign-off does, so they are taken near the worst slack of the base layout, where
# the timing of the hand-off views stays within 2% of the period of sign-off's.
set ECO_SETUP_MARGIN 55
set ECO_SWAP_LIMIT 200

# Global route
# Capacity taken off every routing layer; the platform's 0.25 left one to three edges over.
set ROUTING_LAYER_ADJUSTMENT 0.2
# Rounds against overflow; given, they also keep the router from stopping at one last edge
set ROUTING_ITERATIONS 100

# Clock balance on the routed wires
# A scan clock branch is padded where its tree leads the latest by more than ECO_CLOCK_LEAD ps
# in ECO_SHIFT_SCENE. In ECO_FUNC_SCENE a DFI or reg_clk tree is padded where it leads aclk at
# their crossings by that much, and a slice write clock where it leads by that much over
# CTS_WRITE_TAP.
set ECO_SHIFT_SCENE shift_SS
set ECO_FUNC_SCENE func_SS
set ECO_CLOCK_LEAD 10

# Fill
# The filler must match the threshold flavour of its neighbours, so all three are given.
set FILL_CELLS {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend FILL_CELLS ${cell}_ASAP7_75t_$vt }
}
