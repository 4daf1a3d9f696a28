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

# Choose the trees of the islands' flops
# Every flop takes the tree that clocks most flops within SPARE_REACH of its island. Each smaller
# tree, from the largest down, then takes the second and third flops of the SPARE_TREE_ISLANDS
# islands nearest the centroid of its flops that no other tree has taken, so that a change
# in the ingress or the register block finds spares on its own clock in two neighbouring islands.
proc island_trees {islands} {
    set reach [expr {$::SPARE_REACH * $::dbu}]
    set places [dict create]
    dict for {name clock} $::domain_of {
        set box [[$::block findInst $name] getBBox]
        dict lappend places $clock [list [$box xCenter] [$box yCenter]]
    }
    set trees [dict create]
    foreach island $islands {
        lassign $island name x y
        set votes [dict create]
        dict for {clock points} $places {
            foreach point $points {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { dict incr votes $clock }
            }
        }
        set first [expr {[dict size $votes] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] : "aclk"}]
        dict set trees $name [lrepeat $::SPARE_FLOPS $first]
    }
    set sizes [lsort -stride 2 -index 1 -integer -decreasing [dict map {clock points} $places { llength $points }]]
    set taken [dict create]
    foreach {clock size} $sizes {
        if {$clock eq [lindex $sizes 0]} continue
        set points [dict get $places $clock]
        set cx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($size)}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($size)}]
        set near [lsort -real -index 1 [lmap island $islands {
            lassign $island name x y
            if {[dict exists $taken $name]} continue
            list $name [expr {hypot($x - $cx, $y - $cy)}]
        }]]
        foreach entry [lrange $near 0 [expr {$::SPARE_TREE_ISLANDS - 1}]] {
            set name [lindex $entry 0]
            dict set taken $name $clock
            dict set trees $name [concat [lindex [dict get $trees $name] 0] [lrepeat [expr {$::SPARE_FLOPS - 1}] $clock]]
        }
    }
    return $trees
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
set SPARE_FLOPS [llength [lsearch -all $SPARE_CELLS SDFH*]]
set island_clocks [island_trees $islands]
set listing {}
set counts [dict create]
foreach island $islands {
    lassign $island name x y
    set clocks [dict get $island_clocks $name]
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
    lappend listing [format "%s %.2f %.2f %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $island_clocks $name]]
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
puts $channel "# Generated by flow/spares.tcl: island, centre x and y in um, clock trees of its flops"
puts $channel [join $listing \n]
close $channel
