# Timing repair after the clock trees

source flow/settings.tcl
source $::env(TOOL_HOOKS)
source flow/platform.tcl
source flow/clock_trees.tcl
source flow/reports.tcl
read_db $::env(RESULTS_DIR)/6_1_cts.odb
source flow/scenes.tcl
estimate_parasitics -placement
read_mode_constraints
set block [ord::get_db_block]

# Buffer the inputs left bare
# Inputs under case analysis, such as scan_in, got no buffer at placement but switch in shift
# mode.
set clock_ports {aclk dfi_clk0 dfi_clk1 reg_clk scan_clk}
set bare 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} continue
    set box [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $PORT_BUFFER -buffer_name input_bare \
        -location [microns [$box xMin] [$box yMin]]
    incr bare
}
puts "cts_repair: $bare bare inputs buffered"

# Repair limits and setup
repair_held_nets
repair_timing -setup -setup_margin $SETUP_MARGIN

# Repair hold in both modes at every corner
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_ARGS
set known [dict create]
foreach name $before { dict set known $name 1 }
set hold_buffers [lmap inst [$block getInsts] { if {[dict exists $known [$inst getName]]} continue; set inst }]

# Legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the hold buffers
report_hold_buffers cts_repair $hold_buffers

# Report timing and trees
report_scene_slack cts_repair
report_gating cts_repair
set_mode func
report_clock_trees [crossing_groups] $::env(REPORTS_DIR)/clock_trees_repaired.rpt

write_db $::env(RESULTS_DIR)/6_2_repaired.odb
write_def $::env(RESULTS_DIR)/6_2_repaired.def
