# Clock tree measures

# Find the root mux of each tree
# Synthesis leaves each mux as one gate with a generated name, found behind its port.
proc clock_muxes {} {
    set block [ord::get_db_block]
    set muxes [dict create]
    foreach port {aclk dfi_clk0 dfi_clk1 reg_clk} {
        set net [[$block findBTerm $port] getNet]
        while {1} {
            set loads [lsort -unique [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; [$iterm getInst] getName }]]
            if {[llength $loads] != 1} { error "clock_trees: $port drives [llength $loads] cells, expected its clock mux alone" }
            set load [$block findInst [lindex $loads 0]]
            if {![string match BUF* [[$load getMaster] getName]]} break
            set net [output_net $load]
        }
        dict set muxes $port $load
    }
    return $muxes
}

# Find the mux inputs that a port drives
# The walk back from each input passes buffers and pads only.
proc mux_inputs {mux port} {
    set pins {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { lappend pins $iterm }
        }
    }
    return $pins
}

# Name pins as the timer does
proc pin_names {iterms} {
    lmap iterm $iterms { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
}

proc microns {x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Find the clock gates and the clock pins behind each
proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc clock_gates {} {
    lmap inst [[ord::get_db_block] getInsts] { if {![is_clock_gate $inst]} continue; set inst }
}

proc gated_pins {gate} {
    lmap iterm [[output_net $gate] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

# Walk a tree from a net
# Buffers, inverters and clock gates are cells of the tree, and every other pin is a sink.
proc tree_walk {net} {
    set cells {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                lappend cells $inst
                lappend nets [output_net $inst]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    list $cells $sinks
}

proc clock_sinks {net} { lindex [tree_walk $net] 1 }

# Hold scan_en at the scan flops alone
# In shift mode the timer may pass no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated register untimed there, where sign-off times them. SE stays at 1 on
# the scan flops, which is all that selects their scan inputs, and free on the gates.
proc hold_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

# Read the load on an output pin in fF
proc output_load {iterm} {
    sta::with_output_to_variable text { report_net -digits 3 [get_nets -of_objects [sta::db_to_sta_pin $iterm]] }
    if {![regexp {Total capacitance: *(?:[0-9.]+-)?([0-9.]+)} $text -> load]} { error "clock_trees: no load on [pin_names [list $iterm]]" }
    return $load
}

# Read an arrival midway between early and late
# With several scenes, a pin's own properties hold the extremes over all of them.
proc clock_arrival {pin {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    sta::with_output_to_variable text { report_arrival {*}$options -digits 3 [get_pins $pin] }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "clock_trees: no rising clock at $pin" }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins {scene ""}} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $scene }]] / double([llength $pins])}
}

# Pad until a measure reaches its target
# The last pad stays only if it brings the measure closer, and then takes the best of
# CTS_PAD_SIZES. One pad moves the measure in steps of about 20 ps, so where that still
# misses by more than CTS_PAD_TOLERANCE, the last two pads are sized together, with and
# without one pad more.
proc pad_to {where location measure target} {
    set pads {}
    while {1} {
        set before [{*}$measure]
        if {$before >= $target} break
        set pad [insert_buffer {*}$where -buffer_cell $::CTS_PAD_BUFFER -location $location -buffer_name clkpad]
        estimate_parasitics -placement
        set after [{*}$measure]
        if {$after - $target > $target - $before} {
            remove_buffers [list [$pad getName]]
            estimate_parasitics -placement
            break
        }
        lappend pads $pad
        lappend ::clock_pads $pad
    }
    set error [expr {abs([{*}$measure] - $target)}]
    if {[llength $pads]} { set error [size_pads [lrange $pads end end] $measure $target] }
    if {$error > $::CTS_PAD_TOLERANCE && [llength $pads] > 1} {
        set error [size_pads [lrange $pads end-1 end] $measure $target]
    }

    # Try one pad more, sized together with the last
    if {$error > $::CTS_PAD_TOLERANCE && [{*}$measure] < $target} {
        set masters [lmap pad $pads { $pad getMaster }]
        set extra [insert_buffer {*}$where -buffer_cell $::CTS_PAD_BUFFER -location $location -buffer_name clkpad]
        estimate_parasitics -placement
        if {[size_pads [concat [lrange $pads end end] [list $extra]] $measure $target] < $error} {
            lappend pads $extra
            lappend ::clock_pads $extra
        } else {
            remove_buffers [list [$extra getName]]
            foreach pad $pads master $masters { $pad swapMaster $master }
            estimate_parasitics -placement
        }
    }
    llength $pads
}

# Size pads for the closest measure
# Every combination of CTS_PAD_SIZES is tried, and the best is kept.
proc size_pads {pads measure target} {
    set combinations {{}}
    foreach pad $pads {
        set longer {}
        foreach combination $combinations {
            foreach size $::CTS_PAD_SIZES { lappend longer [concat $combination [list $size]] }
        }
        set combinations $longer
    }
    set best [list [expr {abs([{*}$measure] - $target)}] [lmap pad $pads { $pad getMaster }]]
    foreach combination $combinations {
        foreach pad $pads size $combination { $pad swapMaster [[ord::get_db] findMaster $size] }
        estimate_parasitics -placement
        set error [expr {abs([{*}$measure] - $target)}]
        if {$error < [lindex $best 0]} { set best [list $error [lmap pad $pads { $pad getMaster }]] }
    }
    foreach pad $pads master [lindex $best 1] { $pad swapMaster $master }
    estimate_parasitics -placement
    lindex $best 0
}

# Find the registers at both ends of a crossing
proc crossing_registers {from to} {
    set launching {}
    set receiving {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        foreach {side end} [list launching [get_property $path startpoint] receiving [get_property $path endpoint]] {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
            if {[llength $clock_pin]} { lappend $side [get_full_name $clock_pin] }
        }
    }
    list [lsort -unique $launching] [lsort -unique $receiving]
}

# Gather each tree's crossing registers against aclk
proc crossing_groups {} {
    set groups [dict create]
    foreach tree {dfi_clk0 dfi_clk1 reg_clk} {
        lassign [crossing_registers $tree aclk] own_out aclk_in
        lassign [crossing_registers aclk $tree] aclk_out own_in
        dict set groups $tree [list [lsort -unique [concat $own_out $own_in]] [lsort -unique [concat $aclk_in $aclk_out]]]
    }
    return $groups
}

# Report trees and crossings at every scene
proc report_clock_trees {groups {file ""}} {
    set lines [list [format "%-10s %-9s %6s %9s %9s %9s %9s" scene tree sinks earliest latest mean skew]]
    set muxes [clock_muxes]
    set sinks [dict create]
    dict for {tree mux} $muxes {
        dict set sinks $tree [lmap pin [clock_sinks [output_net $mux]] {
            if {[get_property [get_cells -of_objects [get_pins $pin]] is_macro]} continue
            set pin
        }]
    }
    set gaps {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        dict for {tree pins} $sinks {
            set arrivals [lmap pin $pins { clock_arrival $pin $scene }]
            set earliest [tcl::mathfunc::min {*}$arrivals]
            set latest [tcl::mathfunc::max {*}$arrivals]
            lappend lines [format "%-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $scene $tree [llength $pins] \
                               $earliest $latest [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$latest - $earliest}]]
        }
        dict for {tree group} $groups {
            lassign $group own aclk_pins
            lappend gaps [format "%-10s %-9s %9.1f" $scene $tree [expr {[mean_arrival $aclk_pins $scene] - [mean_arrival $own $scene]}]]
        }
    }
    lappend lines "" [format "%-10s %-9s %9s" scene tree gap] {*}$gaps
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel "# Generated by flow/clock_trees.tcl: arrivals in ps, midway between early and late;\
                       gap is the aclk mean less the tree's own at the crossing registers"
        puts $channel [join $lines \n]
        close $channel
    }
    foreach line $lines { puts "clocks: $line" }
}
