# Flow settings for rrm

# Cells
# DFFHQN stays the only flop, so the scan swap to SDFH keeps every pin. The thin xp cells are
# barred as the platform does, to ease pin access.
set DONT_USE_CELLS {DFFHQx4_* DFFLQ* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
set CORE_UTILIZATION 54
# Core width over height, wide west to east
set CORE_ASPECT 1.5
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
set PDN_STRAP_WIDTH 1.6
set PDN_STRAP_PITCH 21.6
set PDN_RAIL_STRAP_PITCH 10.8

# Scan
# The reset synchronisers stay plain flops, off the chains.
set SCAN_CELL SDFHx1
set SCAN_EXCLUDE {u_*_reset_sync*}

# Placement
set PLACE_DENSITY 0.62
set PORT_BUFFER BUFx2_ASAP7_75t_L
