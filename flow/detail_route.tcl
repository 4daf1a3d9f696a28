# Detailed route of rrm

source flow/settings.tcl
source $::env(TOOL_HOOKS)
source flow/platform.tcl
source flow/clock_trees.tcl
read_db $::env(RESULTS_DIR)/6_3_grt.odb
source flow/scenes.tcl
source flow/reports.tcl
estimate_parasitics -global_routing
read_mode_constraints

# Route and time
route_and_time detail_route 6_4_route
