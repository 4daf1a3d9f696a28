# Hand-off views of rrm at one corner

source flow/settings.tcl
source flow/platform.tcl
source flow/clock_trees.tcl
source flow/handoff_sdc.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(HANDOFF_DIR)
set corner $liberty_corner
file mkdir $views

# Make a scene of each mode at this corner
# The timing model comes from a mode of its own, whose constraints have no input drivers.
foreach mode [list {*}[dict keys $TIMING_MODES] model] {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
}

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/rrm_$corner.spef
read_spef $views/rrm_$corner.spef

# Write the constraints of each mode standing alone
set ::clock_tree_built 1
dict for {mode sdc} $TIMING_MODES {
    set_mode $mode
    write_standalone_sdc $sdc ${mode}_$corner $corner "Kranj-RRM $mode mode at $corner, standing alone" \
        $views/rrm_${mode}_$corner.sdc
    puts [format "handoff: wrote %s, worst setup %.1f ps, hold %.1f ps" $views/rrm_${mode}_$corner.sdc \
              [sta::worst_slack -max -scene ${mode}_$corner] [sta::worst_slack -min -scene ${mode}_$corner]]
}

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
set_mode model
read_sdc $model_sdc/[file tail [dict get $TIMING_MODES func]]
set_propagated_clock [all_clocks]
write_timing_model -scene model_$corner -library_name rrm_$corner -cell_name rrm $views/rrm_$corner.lib
puts "handoff: wrote $views/rrm_$corner.lib and $views/rrm_$corner.spef"
file delete -force $model_sdc

# Write the abstract and the scan chains once
if {$corner eq "SS"} {
    # Write the abstract
    # Every layer up to M8 is blocked over the whole block, as in the SRAM abstracts. M8 holds
    # the block's own mesh, M9 carries only the supply pins, and the implant layers are left out.
    write_abstract_lef -bloat_occupied_layers $views/rrm_whole.lef
    set channel [open $views/rrm_whole.lef]
    set lines {}
    set obstruction 0
    set keep 1
    foreach line [split [read $channel] \n] {
        set word [string trim $line]
        if {$word eq "OBS"} { set obstruction 1 } elseif {$obstruction && $word eq "END"} { set obstruction 0; set keep 1 }
        if {$obstruction && [regexp {^LAYER (\S+)} $word -> layer]} { set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7 M8}}] }
        if {$keep} { lappend lines $line }
    }
    close $channel
    set channel [open $views/rrm.lef w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file delete $views/rrm_whole.lef
    puts "handoff: wrote $views/rrm.lef"

    # Write the scan chains
    source flow/handoff_chains.tcl
}
