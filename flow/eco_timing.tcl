# Timing gate of an ECO layout of rrm

source flow/settings.tcl
source $::env(TOOL_HOOKS)
source flow/platform.tcl
source flow/clock_trees.tcl
source flow/reports.tcl
read_db $::env(RESULTS_DIR)/6_5_eco.odb
source flow/scenes.tcl
read_spef $::env(RESULTS_DIR)/6_5_eco.spef
read_mode_constraints

# Time every scene on the extracted wires
# A miss anywhere stops the ECO. ECO_SLACK_FLOOR raises the bar in ps, for the gate's bad input.
set floor [expr {[info exists ::env(ECO_SLACK_FLOOR)] ? $::env(ECO_SLACK_FLOOR) : 0}]
set lines [report_scene_slack eco_timing]
set misses 0
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set missed 0
    foreach {delay check} {max setup min hold} {
        set worst [sta::worst_slack -$delay -scene $scene]
        if {$worst < $floor} {
            puts [format "eco_timing: %s %s slack %.1f ps" $scene $check $worst]
            set missed 1
        }
    }
    incr misses $missed
}

# Write the report
set channel [open $::env(REPORTS_DIR)/eco_timing.rpt w]
puts $channel "# Worst slack of every scene on the extracted wires, floor $floor ps"
foreach line $lines { puts $channel $line }
close $channel
if {$misses} {
    puts "eco_timing: $misses scenes under $floor ps"
    error "eco_timing: $misses scenes under $floor ps"
}
puts "eco_timing: every scene meets setup and hold"
