# Layout checks and reports

# Count the router's markers
# A missing report fails as a marker would.
proc check_markers {step report} {
    if {![file exists $report]} { error "$step: no router report $report" }
    set channel [open $report]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "$step: $markers markers from the router"
    if {$markers} { error "$step: the router left $markers markers, see $report" }
}

# Route a stage, save it and time it on extracted wires
proc route_and_time {step stage} {
    detailed_route -output_drc $::env(REPORTS_DIR)/${step}_drc.rpt -verbose 1
    check_markers $step $::env(REPORTS_DIR)/${step}_drc.rpt
    write_db $::env(RESULTS_DIR)/$stage.odb
    write_def $::env(RESULTS_DIR)/$stage.def
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/$stage.spef
    read_spef $::env(RESULTS_DIR)/$stage.spef
    report_scene_slack $step
    report_gating $step
}

# Report the worst slack of every scene
proc report_scene_slack {step} {
    set lines [lmap scene [lmap scene [sta::scenes] { $scene name }] {
        format "%-9s setup %8.1f ps  hold %8.1f ps" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]
    }]
    foreach line $lines { puts "$step: $line" }
    return $lines
}

# Report the gated flops and gating checks of every scene
# A gated flop counts as timed where its scan input has a hold check, which the repair after
# the trees mends like any other.
proc report_gating {step} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {![llength $gates]} return
    set enables [get_pins -of_objects $gates -filter "name == ENA"]
    set scan_inputs [get_pins -of_objects [get_cells -of_objects [get_nets -of_objects [get_pins -of_objects $gates -filter "name == GCLK"]]] \
                         -filter "name == SI"]
    set lines {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set timed [find_timing_paths -to $scan_inputs -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
        set slacks [dict create]
        foreach delay {max min} {
            set worst 1e9
            foreach path [find_timing_paths -to $enables -path_delay $delay -scenes $scene -group_path_count 1] {
                set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
            }
            dict set slacks $delay $worst
        }
        lappend lines [format "%-9s %5d of %5d gated flops timed, gating setup %7.1f ps  hold %7.1f ps" $scene \
                           [llength $timed] [llength $scan_inputs] [dict get $slacks max] [dict get $slacks min]]
    }
    foreach line $lines { puts "$step: $line" }
    return $lines
}

proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum the standard-cell area
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}

# Follow buffers to the pins a net feeds
proc loads_beyond {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend found {*}[loads_beyond [output_net [$iterm getInst]]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Follow buffers and inverters back to a source
proc source_beyond {net} {
    if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    if {[regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        return [source_beyond [[[$driver getInst] findITerm A] getNet]]
    }
    return $driver
}

# Sort hold buffers by what they serve
# A crossing is a register path from another tree.
proc report_hold_buffers {step buffers} {
    set tree_of [dict create]
    dict for {tree mux} [clock_muxes] {
        foreach pin [clock_sinks [output_net $mux]] { dict set tree_of [lindex [split $pin /] 0] $tree }
    }
    set kinds [dict create port 0 macro 0 scan 0 crossing 0 tree 0]
    set area 0.0
    foreach buffer $buffers {
        set area [expr {$area + [cell_area $buffer]}]
        set load [lindex [loads_beyond [output_net $buffer]] 0]
        set source [source_beyond [[$buffer findITerm A] getNet]]
        set from [expr {$source eq "" || [string match *dbBTerm* $source] ? "" : [[$source getInst] getName]}]
        if {[string match *dbBTerm* $load] || [string match *dbBTerm* $source]} {
            dict incr kinds port
        } elseif {[[[$load getInst] getMaster] isBlock]} {
            dict incr kinds macro
        } elseif {[[$load getMTerm] getName] eq "SI"} {
            dict incr kinds scan
        } elseif {[dict exists $tree_of $from] && [dict exists $tree_of [[$load getInst] getName]]
                  && [dict get $tree_of $from] ne [dict get $tree_of [[$load getInst] getName]]} {
            dict incr kinds crossing
        } else {
            dict incr kinds tree
        }
    }
    set cells [standard_cell_area]
    puts [format "%s: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
              $step [llength $buffers] $area [expr {100 * $area / $cells}] $cells]
    puts "$step: hold buffers by what they serve: [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] {, }]"
    if {$area > $::HOLD_AREA_SHARE / 100.0 * $cells} { error "$step: hold buffers exceed $::HOLD_AREA_SHARE% of the standard-cell area" }
}

# Describe a cell by name, kind, master and outline in um
proc cell_line {inst kind} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] $kind [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}
