# Extraction of a final layout for the idle power
#
# Sign-off times and measures power on an extraction of its own, made by OpenROAD's extractor from
# the DEF with the kit's rules and via resistances, one file for every corner. This script makes
# the same from IDLE_DEF into IDLE_SPEF_OUT. The flow's own 6_final.spef comes from the router's
# extractor and holds about 9% more capacitance (run 25).

source flow/platform.tcl
read_def $::env(IDLE_DEF)

# Via resistances
# The technology LEF states none, and the rules hold none. The kit gives them in setRC.tcl, in
# kOhm a cut, to the timer's estimates alone; the extractor reads them from the database.
set tech [ord::get_db_tech]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
close $channel
if {[llength $vias] < 3} { error "idle_extract: no via resistances in $::env(PLATFORM_DIR)/setRC.tcl" }
foreach {- layer kohms} $vias {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    puts "idle_extract: $layer [expr {$kohms * 1000.0}] ohms a cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(IDLE_SPEF_OUT)
puts "idle_extract: wrote $::env(IDLE_SPEF_OUT)"
