# Hand-off views of rrm at one corner

source flow/settings.tcl
source flow/platform.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(HANDOFF_DIR)
set corner $liberty_corner
file mkdir $views

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/rrm_$corner.spef
read_spef $views/rrm_$corner.spef

# Copy the functional constraints without the input drivers
# The timing model would count the driving cell into every arc.
set model_sdc $views/model_sdc_$corner
file mkdir $model_sdc
foreach sdc [glob constraints/*.sdc] {
    set channel [open $sdc]
    set lines [lmap line [split [read $channel] \n] { if {[regexp {^\s*set_driving_cell\M} $line]} continue; set line }]
    close $channel
    set channel [open $model_sdc/[file tail $sdc] w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

# Write the timing model
set ::clock_tree_built 1
read_sdc $model_sdc/[file tail [dict get $TIMING_MODES func]]
set_propagated_clock [all_clocks]
write_timing_model -library_name rrm_$corner -cell_name rrm $views/rrm_$corner.lib
puts "handoff: wrote $views/rrm_$corner.lib and $views/rrm_$corner.spef"
file delete -force $model_sdc

# Write the abstract and the constraints of both modes once
if {$corner eq "SS"} {
    write_abstract_lef $views/rrm.lef
    foreach {mode sdc} $TIMING_MODES {
        set_mode $mode
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        write_sdc -mode $mode $views/rrm_$mode.sdc
    }
    puts "handoff: wrote $views/rrm.lef and the constraints of [join [dict keys $TIMING_MODES] { and }]"
}
