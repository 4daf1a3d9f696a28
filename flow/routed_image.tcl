# Picture of the routed layout

source flow/platform.tcl
read_def $::env(RESULTS_DIR)/6_final.def

# Draw the signal wires
# The supply mesh and the fill cells would cover them.
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -resolution 0.15 {*}$options $::env(RESULTS_DIR)/routed.ppm
