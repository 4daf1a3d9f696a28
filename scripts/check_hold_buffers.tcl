# Hold buffer check for rrm

source scripts/read_layout.tcl
source scripts/clock_trees.tcl

# Limit in percent of the standard-cell area
# Release 2.0 holds hold buffers to 1%, inside the 8% that the requirements allow.
set limit [expr {[info exists ::env(HOLD_BUFFER_LIMIT)] ? $::env(HOLD_BUFFER_LIMIT) : 1.0}]

# Hold repair names every buffer it adds holdN
set hold_name {^hold[0-9]+$}

# Sum the standard-cell area
# Taps, fillers and decaps hold no logic and stay out of the sum, and so do the macros.
set dbu [$block getDbUnitsPerMicron]
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [cell_area $inst]}]
    if {[regexp $hold_name [$inst getName]]} { lappend hold_buffers $inst }
}
puts [format "check_hold_buffers: %d hold buffers among %.1f um2 of standard cells" [llength $hold_buffers] $cell_area]

# Find the tree of every register
set tree_of [dict create]
foreach tree {aclk dfi_clk0 dfi_clk1 reg_clk} {
    foreach iterm [lindex [tree_sinks $tree] 0] { dict set tree_of [[$iterm getInst] getName] $tree }
}

# Time the functional mode
# Paths that the constraints cut are still searched, so that every buffer finds the path it
# lies on.
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rrm_func.sdc"}]
set_propagated_clock [all_clocks]
add_parasitics $block

# Follow a chain of hold buffers to its last one
proc chain_end {inst} {
    set seen [dict create]
    while {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        set net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else continue }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
        set next [[lindex $loads 0] getInst]
        if {![regexp $::hold_name [$next getName]]} break
        set inst $next
    }
    return $inst
}

# Test for a buffer or inverter
proc is_buffer {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }

# Follow buffers and inverters from a net to the pins and ports beyond them
proc loads_beyond {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[is_buffer [$iterm getInst]]} {
            lappend found {*}[loads_beyond [[[$iterm getInst] findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Follow buffers and inverters back from a net to its driver
proc driver_before {net} {
    if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        if {[is_buffer [$iterm getInst]]} { return [driver_before [[[$iterm getInst] findITerm A] getNet]] }
        return $iterm
    }
    return ""
}

# Name the class of the pins at the ends of a chain
# Scan inputs, macro pins and ports are known from the netlist alone. These ends can be held
# constant in the functional mode, where the timer finds no path through them.
proc end_class {last} {
    set loads [loads_beyond [[$last findITerm Y] getNet]]
    foreach {class test} {
        scan   {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"}
        macros {[string match *dbITerm* $load] && [[[$load getInst] getMaster] isBlock]}
        ports  {[string match *dbBTerm* $load]}
    } {
        foreach load $loads { if $test { return $class } }
    }
    return ""
}

# Find the tree of a register
proc register_tree {inst} {
    if {[dict exists $::tree_of [$inst getName]]} { return [dict get $::tree_of [$inst getName]] }
    return ""
}

# Compare the trees at both ends of a path
proc tree_class {launch capture} {
    set from [register_tree $launch]
    set to [register_tree $capture]
    if {$from eq "" || $to eq ""} { return unknown }
    expr {$from ne $to ? "crossings" : "other"}
}

# Classify the path that a chain serves
# The worst hold path through the last buffer of the chain gives the endpoint it serves and
# the register or port that launches it.
proc chain_class {first last} {
    set class [end_class $last]
    if {$class ne ""} { return $class }
    set driver [driver_before [[$first findITerm A] getNet]]
    if {[string match *dbBTerm* $driver]} { return ports }

    # Take a register feeding registers from the netlist too
    # The synchronisers cut the hold check of their first stage in the functional mode, so
    # their buffers lie on no path there.
    set loads [loads_beyond [[$last findITerm Y] getNet]]
    if {$driver ne "" && [has_clock_pin [$driver getInst]] && [llength $loads] == 1 && [has_clock_pin [[lindex $loads 0] getInst]]} {
        return [tree_class [$driver getInst] [[lindex $loads 0] getInst]]
    }

    set pin [sta::db_to_sta_pin [$last findITerm Y]]
    set path [lindex [find_timing_paths -through $pin -path_delay min -unconstrained -group_path_count 1] 0]
    if {$path eq ""} { return unknown }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} { return ports }
    if {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} { return macros }
    tree_class [sta::sta_to_db_inst [$start instance]] [sta::sta_to_db_inst [$end instance]]
}

# Classify every hold buffer
puts "check_hold_buffers: classifying by the path each buffer serves"
set classes {crossings macros ports scan other}
set area [dict create]
set count [dict create]
foreach class [concat $classes unknown] { dict set area $class 0.0; dict set count $class 0 }
set class_of_end [dict create]
foreach inst $hold_buffers {
    set last [chain_end $inst]
    if {![dict exists $class_of_end [$last getName]]} { dict set class_of_end [$last getName] [chain_class $inst $last] }
    set class [dict get $class_of_end [$last getName]]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [cell_area $inst]}]
}
puts "check_hold_buffers: [dict size $class_of_end] chains of hold buffers"

# Report by class
set total 0.0
puts [format "check_hold_buffers: %-10s %8s %10s %8s" class buffers um2 share]
foreach class [concat $classes unknown] {
    set share [expr {100.0 * [dict get $area $class] / $cell_area}]
    set total [expr {$total + $share}]
    puts [format "check_hold_buffers: %-10s %8d %10.1f %7.2f%%" $class [dict get $count $class] [dict get $area $class] $share]
}

# Report the verdict
set missed 0
if {[dict get $count unknown]} {
    incr missed
    puts "check_hold_buffers: MISS [dict get $count unknown] hold buffers lie on no path that could be classified"
}
if {$total > $limit} {
    incr missed
    puts [format "check_hold_buffers: MISS hold buffers take %.2f%% of the standard-cell area, limit %.2f%%" $total $limit]
}
if {$missed} {
    puts "check_hold_buffers: FAIL"
    exit 1
}
puts [format "check_hold_buffers: PASS, hold buffers take %.2f%% of the standard-cell area, limit %.2f%%" $total $limit]
