# Spare-cell check for rrm

source flow/settings.tcl
source flow/platform.tcl
source flow/clock_trees.tcl
source flow/spare_grid.tcl

# Limits
# An island's cells stay within SPARE_SPREAD um of its centre after legalisation, and the spares
# take 1 to 2% of the standard-cell area.
set SPARE_SPREAD 8.0
set SPARE_AREA_SHARE_MIN 1.0
set SPARE_AREA_SHARE_MAX 2.0

# Count each item
set passed 0
set missed 0
proc pass {item} {
    incr ::passed
    puts "check_spares: PASS $item"
}
proc miss {item} {
    incr ::missed
    puts "check_spares: MISS $item"
}

# Read the layout
set path $::env(CHECK_LAYOUT)
puts "check_spares: reading $path"
if {[file extension $path] eq ".odb"} { read_db $path } else { read_def $path }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Read the spares that an ECO used
# They are wired into the logic, so only their presence and place are checked.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set channel [open $::env(SPARE_USED)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        dict set used [lindex $line 0] 1
    }
    close $channel
    puts "check_spares: [dict size $used] spares used by the ECO in $::env(SPARE_USED)"
    dict for {name flag} $used {
        if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} { miss "used spare $name: no such spare cell" }
    }
}

# Find the trees of the clock pins
# A tree is walked from its root mux through buffers and clock gates, as the stitch does.
set tree_of [dict create]
dict for {clock mux} [clock_muxes] {
    foreach pin [clock_sinks [output_net $mux]] { dict set tree_of [regsub {/[^/]+$} $pin {}] $clock }
}

# Find what a net drives besides the given pins
proc other_loads {net own} {
    if {$net eq "NULL"} { return {} }
    set loads [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm in $own} continue
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $loads
}

# Find what a scan output reaches beyond the next scan input
# Hold buffers on the hop to the next flop are part of the chain.
proc chain_reach {net} {
    set beyond {}
    foreach load [other_loads $net {}] {
        if {[regexp {^scan_out\[} $load]} continue
        set load_inst [$::block findInst [regsub {/[^/]+$} $load {}]]
        if {$load_inst eq "NULL"} {
            lappend beyond $load
            continue
        }
        set master [[$load_inst getMaster] getName]
        if {[string match SDFH* $master] && [string match */SI $load]} continue
        if {[regexp {^(BUF|HB|INV)} $master] && ![string match spare_* [$load_inst getName]]} {
            lappend beyond {*}[chain_reach [output_net $load_inst]]
            continue
        }
        lappend beyond $load
    }
    return $beyond
}

# Collect the layers of a net's wires
# A spare flop is taken by an ECO that routes its output net again below M6, so that net must
# lie there already.
proc wire_layers {net} {
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return {} }
    set layers {}
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    odb::dbWireShapeItr_begin $walker [$net getWire]
    while {[odb::dbWireShapeItr_next $walker $shape]} {
        if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
    }
    lsort -unique $layers
}

# Check each island
# Its cells are all there, under their names and masters, and close to the island's centre
# after legalisation. An unused gate has every input on a tie of its island and drives nothing.
# An unused flop has D tied, sits on an ungated leaf, and drives only the next scan input.
set expected [dict create]
set centres {}
set spare_area 0.0
set listing {}
set left [dict create]
foreach island [spare_islands $block] {
    lassign $island name x y
    set found {}
    set far {}
    set wired {}
    set trees {}
    set counts [dict create]
    foreach cell $SPARE_CELLS {
        set short [regsub {_ASAP7_75t_[A-Z]+$} $cell {}]
        dict incr counts $short
        set cell_name ${name}_${short}_[expr {[dict get $counts $short] - 1}]
        dict set expected $cell_name 1
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL"} {
            miss "island $name: $cell_name is missing"
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne $cell && !([string match SDFH* $short] && [string match SDFH* $master])} {
            miss "island $name: $cell_name is a $master, not a $cell"
        }
        set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        set box [$inst getBBox]
        set distance [microns [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]]
        if {![$inst isPlaced] || $distance > $SPARE_SPREAD} { lappend far "$cell_name ([format %.1f $distance] um)" }
        lappend found $inst
        if {[dict exists $used $cell_name]} continue
        dict incr left $short

        # Check the wiring of an unused spare
        set low [$block findNet ${name}_tie_lo]
        set high [$block findNet ${name}_tie_hi]
        if {[string match TIE* $short]} {
            set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
            set net [$output getNet]
            if {$net eq "NULL" || $net ni [list $low $high]} {
                lappend wired "$cell_name output is not on its tie net"
            } else {
                set foreign [lmap load [other_loads $net {}] { if {[string match ${name}_* $load]} continue; set load }]
                if {[llength $foreign]} { lappend wired "$cell_name drives [lindex $foreign 0]" }
            }
        } elseif {[string match SDFH* $short]} {
            if {[[$inst findITerm D] getNet] ne $low} { lappend wired "$cell_name D is not tied low" }
            set clock_net [[$inst findITerm CLK] getNet]
            set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
            if {$driver eq "NULL" || [is_clock_gate [$driver getInst]] ||
                [regexp {^clkbuf_(spine|macro)} [[$driver getInst] getName]] || ![dict exists $tree_of $cell_name]} {
                lappend wired "$cell_name is not on an ungated leaf of a tree"
            } else {
                lappend trees [dict get $tree_of $cell_name]
            }
            set reach [chain_reach [[$inst findITerm QN] getNet]]
            if {[llength $reach]} { lappend wired "$cell_name reaches [lindex $reach 0] beyond its chain" }
            set high [lmap layer [wire_layers [[$inst findITerm QN] getNet]] { if {$layer in {M6 M7 M8 M9}} { set layer } else continue }]
            if {[llength $high]} { lappend wired "$cell_name has its output net on [join $high { }], above M5" }
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ni [list $low $high]} {
                    lappend wired "$cell_name [[$iterm getMTerm] getName] is not tied in its island"
                } elseif {[$iterm isOutputSignal] && [llength [other_loads $net {}]]} {
                    lappend wired "$cell_name drives [lindex [other_loads $net {}] 0]"
                }
            }
        }
    }
    if {[llength $far]} { miss "island $name: [llength $far] cells stand over $SPARE_SPREAD um from its centre, such as [lindex $far 0]" }
    foreach problem $wired { miss "island $name: $problem" }
    if {[llength $found]} {
        set cx [expr {[tcl::mathop::+ {*}[lmap inst $found { [$inst getBBox] xCenter }]] / double([llength $found])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap inst $found { [$inst getBBox] yCenter }]] / double([llength $found])}]
        lappend centres [list $name $cx $cy]
        lappend listing [format "%-9s %8.2f %8.2f %5d %5d  %s" $name [microns $cx] [microns $cy] [llength $found] \
                             [llength [lmap inst $found { if {![dict exists $used [$inst getName]]} continue; set inst }]] \
                             [join [lsort -unique $trees] { }]]
    }
}
puts "check_spares: island     x (um)   y (um) cells  used  trees of the free flops"
foreach line $listing { puts "check_spares: $line" }
if {![llength $listing]} { miss "islands: none found" }

# Check for spares outside the islands
set strays {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} { lappend strays [$inst getName] }
}
if {[llength $strays]} { miss "[llength $strays] spare cells belong to no island, such as [lindex $strays 0]" } else { pass "no stray spares" }

# Measure the reach of the islands
# Every standard cell must lie within SPARE_REACH of an island centre. Taps, fill and spares
# are left out, and so are cells that global placement left over a macro keep-out, since
# legalisation moves them out.
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_area 0.0
set farthest {0 ""}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]] || ![llength $centres]} continue
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {[llength [lmap area $blocked { lassign $area lx ly ux uy; if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { set area } else continue }]]} {
        incr unplaced
        continue
    }
    set nearest inf
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest [$inst getName]] }
}
set farthest_um [microns [lindex $farthest 0]]
if {$unplaced} { puts "check_spares: $unplaced cells over a macro keep-out, not yet legalised, are left out of the reach" }
puts [format "check_spares: largest distance from a standard cell to its nearest island %.1f um (%s)" $farthest_um [lindex $farthest 1]]
if {$farthest_um <= $SPARE_REACH} {
    pass [format "reach: every standard cell within %.1f um of an island, limit %.0f um" $farthest_um $SPARE_REACH]
} else {
    miss [format "reach: %s lies %.1f um from the nearest island, limit %.0f um" [lindex $farthest 1] $farthest_um $SPARE_REACH]
}

# Measure the spacing of neighbouring islands
# Any change the size of the counter freeze fits in two neighbouring islands.
set spacing 0.0
foreach centre $centres {
    set nearest inf
    foreach other $centres {
        if {$other eq $centre} continue
        set nearest [expr {min($nearest, hypot([lindex $centre 1] - [lindex $other 1], [lindex $centre 2] - [lindex $other 2]))}]
    }
    set spacing [expr {max($spacing, $nearest)}]
}
puts [format "check_spares: largest distance from an island to its nearest neighbour %.1f um" [microns $spacing]]

# Measure the spare area
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
set line [format "spare area %.1f um2, %.2f%% of %.1f um2 of standard cells" $spare_area $share $cell_area]
if {$share >= $SPARE_AREA_SHARE_MIN && $share <= $SPARE_AREA_SHARE_MAX} {
    pass "$line, within $SPARE_AREA_SHARE_MIN to $SPARE_AREA_SHARE_MAX%"
} else {
    miss "$line, outside $SPARE_AREA_SHARE_MIN to $SPARE_AREA_SHARE_MAX%"
}
# Report the spare leakage
# Sign-off gives power at TT, so the check reads that corner's Liberty. The unused gates hold
# still, and only the spare flops switch, with their clock.
sta::with_output_to_variable text { report_power -instances [get_cells spare_*] -digits 9 }
set spare_leakage 0.0
set spare_total 0.0
foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+spare_} $line -> internal switching leakage total]} {
        set spare_leakage [expr {$spare_leakage + $leakage}]
        set spare_total [expr {$spare_total + $total}]
    }
}
sta::with_output_to_variable text { report_power -digits 9 }
if {![regexp {\nTotal\s+[-0-9.e+]+\s+[-0-9.e+]+\s+([-0-9.e+]+)} $text -> design_leakage]} {
    miss "leakage: no total in the power report"
} else {
    puts [format "check_spares: spare leakage %.2f uW of %.2f uW for all cells at %s, spare power %.2f uW with no activity set" \
              [expr {$spare_leakage * 1e6}] [expr {$design_leakage * 1e6}] $liberty_corner [expr {$spare_total * 1e6}]]
}
puts "check_spares: unused spares by cell: [join [lmap {cell count} [lsort -stride 2 $left] { format "%s %d" $cell $count }] {, }]"

# Report the verdict
if {$missed} {
    puts "check_spares: $passed passed, $missed failed"
    error "check_spares: [file tail $path] misses $missed spare targets"
}
puts "check_spares: $passed passed, 0 failed"
