# Spare-cell islands of rrm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the island sites
# The grid, the blocked areas and the snap are shared with the spare check.
source flow/spare_grid.tcl
set islands [spare_islands $block]
puts "spares: [llength $islands] islands on a [join $SPARE_PITCH { x }] um grid"

# Sort the scan flops by clock tree
# A spare flop joins the tree whose flops surround its island, so that the stitch puts it in a
# chain of that tree and an ECO that takes it needs no new crossing.
set domain_of [dict create]
dict for {clock mux} [clock_muxes] {
    foreach pin [clock_sinks [output_net $mux]] {
        set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { dict set domain_of [$inst getName] $clock }
    }
}
set muxes [clock_muxes]

# Choose the trees of an island's flops
# The first flop takes the tree of most flops within reach. Beside the ingress and the register
# block, where another tree holds at least SPARE_SECOND_SHARE of them, the second flop takes
# that tree, so that a change there finds a spare on its own clock.
proc island_domains {x y} {
    set reach [expr {$::SPARE_REACH * $::dbu}]
    set votes [dict create]
    dict for {name clock} $::domain_of {
        set box [[$::block findInst $name] getBBox]
        if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) <= $reach} { dict incr votes $clock }
    }
    if {![dict size $votes]} { return {aclk aclk} }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    set total [tcl::mathop::+ {*}[dict values $votes]]
    set first [lindex $ranked 0]
    set second [expr {[llength $ranked] > 2 && [lindex $ranked 3] >= $::SPARE_SECOND_SHARE * $total ? [lindex $ranked 2] : $first}]
    list $first $second
}

# Place one island
# The cells stand in SPARE_ROWS rows around the island's centre, west to east in the order of
# SPARE_CELLS. Legalisation later moves them into the free sites nearby.
proc place_island {name x y cells} {
    set masters [lmap cell $cells { [ord::get_db] findMaster $cell }]
    set widths [lmap master $masters { $master getWidth }]
    set row_width [expr {[tcl::mathop::+ {*}$widths] / $::SPARE_ROWS}]
    set origin_x [expr {$x - $row_width / 2}]
    set origin_y [expr {$y - $::SPARE_ROWS * $::row_height / 2}]
    set row 0
    set used 0
    set placed {}
    foreach cell $cells master $masters width $widths {
        if {$used + $width > $row_width + $::site_width * 8 && $row < $::SPARE_ROWS - 1} {
            incr row
            set used 0
        }
        set short [regsub {_ASAP7_75t_[A-Z]+$} $cell {}]
        set count [llength [lsearch -all $placed ${name}_${short}_*]]
        set inst [odb::dbInst_create $::block $master ${name}_${short}_$count]
        $inst setLocation [expr {$origin_x + $used}] [expr {$origin_y + $row * $::row_height}]
        $inst setPlacementStatus PLACED
        lappend placed [$inst getName]
        incr used $width
    }
    return $placed
}

# Build the islands
# Every input of a spare gate is tied low in its island and every output is left open, so the
# gates neither switch nor load a net. A spare flop has its data tied low, is enabled for shift
# like every scan flop, and is clocked from the root of its tree, from which the tree builder
# hangs it on an ungated leaf.
set scan_enable [[$block findBTerm scan_en] getNet]
set listing {}
set counts [dict create]
foreach island $islands {
    lassign $island name x y
    set clocks [island_domains $x $y]
    set cells [place_island $name $x $y $SPARE_CELLS]
    set low [odb::dbNet_create $block ${name}_tie_lo]
    set high [odb::dbNet_create $block ${name}_tie_hi]
    foreach cell $cells {
        set inst [$block findInst $cell]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            [$inst findITerm L] connect $low
        } elseif {[string match TIEHI* $master]} {
            [$inst findITerm H] connect $high
        } elseif {[string match SDFH* $master]} {
            set clocks [lassign $clocks clock]
            dict incr counts $clock
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect [output_net [dict get $muxes $clock]]
            set own [odb::dbNet_create $block ${cell}_scan]
            [$inst findITerm QN] connect $own
            [$inst findITerm SI] connect $own
            continue
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
        }
        $inst setDoNotTouch 1
    }
    foreach net [list $low $high] { $net setDoNotTouch 1 }
    lappend listing [format "%s %.2f %.2f %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [island_domains $x $y]]
}
global_connect

# Report the islands
set area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
}
puts "spares: spare flops by tree: [join [lmap {clock count} $counts { format "%s %d" $clock $count }] {, }]"
puts [format "spares: %d cells, %.1f um2" [expr {[llength $islands] * [llength $SPARE_CELLS]}] $area]
set channel [open $::env(RESULTS_DIR)/spare_islands.txt w]
puts $channel "# Generated by flow/spares.tcl: island, centre x and y in um, clock trees of its two flops"
puts $channel [join $listing \n]
close $channel
