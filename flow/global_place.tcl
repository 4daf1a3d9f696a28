# Global placement of rrm

source flow/settings.tcl
source flow/platform.tcl
source flow/clock_trees.tcl
read_db $::env(RESULTS_DIR)/4_scan_swap.odb
source flow/timing_setup.tcl

# Pull the flops of each clock gate together
# A gate drives its flops with no buffer below it, so they must form one leaf cluster within its
# drive. The weight halved the spread of the gated clock nets (run 27).
foreach gate [clock_gates] { [output_net $gate] setWeight $GATE_NET_WEIGHT }

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

source flow/spares.tcl
source flow/scan_stitch.tcl

write_db $::env(RESULTS_DIR)/5_gpl.odb
write_def $::env(RESULTS_DIR)/5_gpl.def
