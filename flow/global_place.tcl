# Global placement of rrm

source flow/settings.tcl
source flow/platform.tcl
read_db $::env(RESULTS_DIR)/4_scan_swap.odb
source flow/timing_setup.tcl

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

source flow/scan_stitch.tcl

write_db $::env(RESULTS_DIR)/5_gpl.odb
write_def $::env(RESULTS_DIR)/5_gpl.def
