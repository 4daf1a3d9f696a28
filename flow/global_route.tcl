# Global route of rrm

source flow/settings.tcl
source $::env(TOOL_HOOKS)
source flow/platform.tcl
source flow/clock_trees.tcl
source flow/reports.tcl
read_db $::env(RESULTS_DIR)/6_2_repaired.odb
source flow/scenes.tcl

# Keep the spare flops' scan outputs below M6
# An ECO that takes a spare flop routes its output net again below M6, where the ECO's wires
# stay, so the net must already lie there.
source flow/spare_grid.tcl
keep_nets_on_layers [spare_scan_nets [ord::get_db_block]] $MIN_ROUTING_LAYER-M5

# Route on a grid
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -congestion_iterations $ROUTING_ITERATIONS -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# Time on the routes
estimate_parasitics -global_routing
read_mode_constraints
report_scene_slack "global_route: routed"

# Repair on the routes
global_route -start_incremental
repair_held_nets
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_ARGS
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scene_slack "global_route: repaired"
report_gating "global_route: repaired"

# Check antennas
# ASAP7 has no antenna rules and no diode, so only metal bridges could cure a violation.
set antennas [check_antennas]
if {$antennas} { repair_antennas "" -jumper_only }

write_db $::env(RESULTS_DIR)/6_3_grt.odb
write_def $::env(RESULTS_DIR)/6_3_grt.def
