# Picture of the placed layout

source flow/platform.tcl
read_def $::env(RESULTS_DIR)/6_dpl.def

# Draw cells, macros and pins
# Supply wires would cover the cells, so only the pin layers are drawn. Cells are drawn only
# at 0.27 um a pixel or finer, so the picture is shrunk afterwards.
set options {}
foreach layer {M1 M2 M3 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$options $::env(RESULTS_DIR)/placed.ppm
