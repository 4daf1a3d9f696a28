# Hand-off view check for rrm

source flow/settings.tcl
source flow/platform.tcl
set views $::env(HANDOFF_DIR)
set step $::env(CHECK_STEP)
set corner $liberty_corner
if {$step ni {abstract netlist model}} { error "check_views: no step $step" }

# Count each item
set passed 0
set missed 0
proc expect {condition item detail} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passed
        puts "check_views: PASS $item"
    } else {
        incr ::missed
        puts "check_views: MISS $item: $detail"
    }
}

proc finish {} {
    puts "check_views: $::step, $::passed passed, $::missed missed"
    if {$::missed} { error "check_views: $::step has $::missed misses" }
}

proc box_text {layer box} {
    format "%s %d %d %d %d" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Read the worst slack from a port in one scene, or to it
proc port_slack {scene side port} {
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    sta::with_output_to_variable text { report_checks -scenes $scene $way $port -path_delay $side -format slack_only }
    set slacks [lmap {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] { set slack }]
    expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}
}

# Write the slack of the compared ports
# They are the channel inputs, axi_rready, the R outputs and the descriptor ports.
proc write_port_slacks {table source scene} {
    foreach port [get_ports {ch0_* ch1_* axi_r* desc_*}] {
        set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
        puts $table "slack $source [get_full_name $port] $direction [port_slack $scene max $port] [port_slack $scene min $port]"
    }
}

if {$step eq "abstract"} {
    # Read the final DEF and the abstract
    read_def $::env(RESULTS_DIR)/6_final.def
    read_lef $views/rrm.lef
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set master [[ord::get_db] findMaster rrm]
    expect {$master ne "NULL"} "abstract read" "no macro rrm in $views/rrm.lef"
    if {$master eq "NULL"} finish

    # Check size and origin
    lassign [$master getOrigin] origin_x origin_y
    expect {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]} "size" \
        "the abstract is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy] database units"
    expect {$origin_x == [$die xMin] && $origin_y == [$die yMin]} "origin" "the abstract starts at $origin_x $origin_y"

    # Collect the pin shapes of both
    set defined [dict create]
    set abstract [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict lappend defined [$bterm getName] [box_text [[$box getTechLayer] getName] $box] }
        }
    }
    foreach mterm [$master getMTerms] {
        dict set abstract [$mterm getName] {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict lappend abstract [$mterm getName] [box_text [[$box getTechLayer] getName] $box] }
        }
    }

    # Hold the DEF's supply pins to its M9 straps
    foreach name {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [box_text M9 $box] }
            }
        }
        set pins [expr {[dict exists $defined $name] ? [dict get $defined $name] : {}}]
        expect {[llength $straps] && [lsort $straps] eq [lsort $pins]} "$name pin on the straps" \
            "the DEF has [llength $pins] $name pin shapes and [llength $straps] M9 straps that differ"
    }

    # Compare the pins
    set signal_pins 0
    set wrong {}
    dict for {name shapes} $defined {
        if {$name ni {VDD VSS}} { incr signal_pins }
        if {![dict exists $abstract $name]} { lappend wrong "$name missing"; continue }
        if {[lsort $shapes] ne [lsort [dict get $abstract $name]]} { lappend wrong "$name at [dict get $abstract $name], the DEF [lsort $shapes]" }
    }
    foreach name [dict keys $abstract] {
        if {![dict exists $defined $name]} { lappend wrong "$name not in the DEF" }
    }
    expect {[llength $wrong] == 0} "pins: $signal_pins signal pins and the supply straps in place" \
        "[llength $wrong] differ, first [join [lrange $wrong 0 2] {; }]"
    foreach name {VDD VSS} {
        set layers [lsort -unique [lmap shape [dict get $abstract $name] { lindex $shape 0 }]]
        expect {$layers eq "M9"} "$name pin layer" "on $layers"
    }

    # Count the pins by side and layer
    set sides [dict create]
    dict for {name shapes} $abstract {
        if {$name in {VDD VSS}} continue
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            set side [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "inside"}]
            dict incr sides "$side $layer"
        }
    }
    expect {![string match "*inside*" [dict keys $sides]]} "pins on the edges" "some pins lie inside the die"
    puts "check_views: pins by side and layer: [join [lmap {key count} [lsort -stride 2 $sides] { format "%s %d" $key $count }] {, }]"

    # Check the obstructions
    set blocked [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict set blocked $layer [expr {[dict exists $blocked $layer] && [dict get $blocked $layer] ||
                                       ([$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy])}]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        expect {[dict exists $blocked $layer] && [dict get $blocked $layer]} "$layer blocked" "no obstruction over the whole block"
    }
    expect {[lsort [dict keys $blocked]] eq [lsort {M1 M2 M3 M4 M5 M6 M7 M8}]} "no other obstruction" \
        "obstructions on [lsort [dict keys $blocked]]"
    finish
}

if {$step eq "netlist"} {
    # Read the netlist and the SPEF of this corner
    read_verilog $views/rrm.v
    link_design rrm
    # Each mode is timed twice, with the hand-off constraints and with the flow's own
    foreach mode [dict keys $TIMING_MODES] {
        foreach source {handoff flow} {
            set_mode ${source}_$mode
            define_scene ${source}_${mode}_$corner -mode ${source}_$mode -liberty [corner_libraries $corner]
        }
    }
    read_spef $views/rrm_$corner.spef

    # Check that every net with a load has its parasitics
    # Drivers left without a load have no wire, and the SPEF has no entry for them.
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set loads [lmap pin [get_pins -quiet -of_objects $net] { if {[get_property $pin direction] eq "input"} { set pin } else continue }]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} { lappend bare $name }
    }
    if {![regexp {Found (\d+) unannotated} $text -> unannotated]} { error "check_views: no parasitic annotation report" }
    puts "check_views: $unannotated drivers without parasitics, [llength $bare] of them with loads"
    if {[llength $bare]} { error "check_views: $views/rrm_$corner.spef leaves out the nets of [join [lrange $bare 0 4] {, }]" }

    # Time both modes with the hand-off constraints
    set table [open $::env(CHECK_OUT) w]
    dict for {mode sdc} $TIMING_MODES {
        set_mode handoff_$mode
        read_sdc $views/rrm_${mode}_$corner.sdc
    }
    write_port_slacks $table netlist handoff_func_$corner

    # Time them with the flow's own constraints, as sign-off does
    # Their budgets count from the reference pins, with the clock reconvergence credit.
    set ::clock_tree_built 1
    dict for {mode sdc} $TIMING_MODES {
        set_mode flow_$mode
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    write_port_slacks $table flow flow_func_$corner

    # Report the worst slacks
    # Each line also gives the period of the mode's first clock.
    foreach mode [dict keys $TIMING_MODES] {
        foreach source {handoff flow} {
            set_mode ${source}_$mode
            set period [get_property [lindex [all_clocks] 0] period]
            set setup [sta::worst_slack -max -scene ${source}_${mode}_$corner]
            set hold [sta::worst_slack -min -scene ${source}_${mode}_$corner]
            puts $table "worst $source $mode $setup $hold $period"
            puts [format "check_views: %s at %s with the %s constraints, worst setup %.1f ps, hold %.1f ps" \
                      $mode $corner $source $setup $hold]
        }
    }
    close $table
    puts "check_views: wrote $::env(CHECK_OUT)"
}

if {$step eq "model"} {
    # Wrap the timing model in a netlist of its own
    # Its ports become the wrapper's buses, so the hand-off constraints find them as in the netlist.
    set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views/rrm_$corner.lib"}]
    read_liberty $liberty
    read_lef $views/rrm.lef
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins */rrm/*] {
        set name [get_name $pin]
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base top]} { set base $name; set top -1 }
        if {![dict exists $widths $base] || [dict get $widths $base] < $top} { dict set widths $base $top }
        dict set directions $base [get_property $pin direction]
    }
    set wrapper [file rootname $::env(CHECK_OUT)].v
    set channel [open $wrapper w]
    puts $channel "module rrm_model ([join [dict keys $widths] {, }]);"
    dict for {name top} $widths {
        puts $channel "  [dict get $directions $name] [expr {$top >= 0 ? "\[$top:0\] " : ""}]$name;"
    }
    puts $channel "  rrm u_rrm ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design rrm_model

    # Read the hand-off constraints
    # The model has no inner pins, so the commands that name them are left out.
    set channel [open $views/rrm_func_$corner.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lmap line $lines { if {[string match {*get_pins*} $line]} continue; set line }]
    set model_sdc [file rootname $::env(CHECK_OUT)].sdc
    set channel [open $model_sdc w]
    puts $channel [join $kept \n]
    close $channel
    puts "check_views: $liberty with $views/rrm_func_$corner.sdc, [expr {[llength $lines] - [llength $kept]}] commands on inner pins left out"
    read_sdc $model_sdc

    # Time the ports
    set table [open $::env(CHECK_OUT) w]
    write_port_slacks $table model [lindex [lmap scene [sta::scenes] { $scene name }] 0]
    close $table
    puts "check_views: wrote $::env(CHECK_OUT)"
}
