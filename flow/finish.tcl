# Fill and final checks of rrm

source flow/settings.tcl
source flow/platform.tcl
source flow/reports.tcl
read_db $::env(RESULTS_DIR)/6_5_eco.odb
set block [ord::get_db_block]

# Fill the rows
filler_placement $FILL_CELLS
global_connect

# Check placement and supplies
check_placement -verbose
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { error "finish: $open_supplies supply pins are not connected" }

# Check antennas and router markers
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antennas.rpt]
if {$antennas} { error "finish: $antennas antenna violations" }
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
check_markers finish $::env(REPORTS_DIR)/final_drc.rpt

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $::env(RESULTS_DIR)/6_final.v
