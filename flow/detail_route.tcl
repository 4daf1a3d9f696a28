# Detailed route of rrm

source flow/settings.tcl
source $::env(TOOL_HOOKS)
source flow/platform.tcl
read_db $::env(RESULTS_DIR)/6_3_grt.odb
source flow/scenes.tcl
source flow/reports.tcl
estimate_parasitics -global_routing
read_mode_constraints

# Route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_markers detail_route $::env(REPORTS_DIR)/route_drc.rpt

write_db $::env(RESULTS_DIR)/6_4_route.odb
write_def $::env(RESULTS_DIR)/6_4_route.def

# Time on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_4_route.spef
read_spef $::env(RESULTS_DIR)/6_4_route.spef
report_scene_slack detail_route
