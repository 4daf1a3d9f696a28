# Spare island grid and scan hops

# Find the island centres
# The grid spans the core in equal steps no longer than SPARE_PITCH. A centre whose island would
# overlap a macro keep-out or leave the core moves to the nearest free place, and is dropped
# where that lies more than half a step away, since the next centre then covers the same cells.
# Islands are named in rows from the south-west. Returns a list of {name x y} in database units.
proc spare_islands {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width 0
    foreach cell $::SPARE_CELLS { incr width [[[ord::get_db] findMaster $cell] getWidth] }
    set half_x [expr {$width / $::SPARE_ROWS / 2 + 4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set half_y [expr {$::SPARE_ROWS * $row_height / 2}]

    set blocked {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Keep the island inside the core
    set far [expr {10 * max([$core xMax], [$core yMax])}]
    lappend blocked [list -$far -$far [$core xMin] $far] [list [$core xMax] -$far $far $far]
    lappend blocked [list -$far -$far $far [$core yMin]] [list -$far [$core yMax] $far $far]

    lassign $::SPARE_PITCH pitch_x pitch_y
    set columns [expr {int(ceil(double([$core dx]) / ($pitch_x * $dbu)))}]
    set rows [expr {int(ceil(double([$core dy]) / ($pitch_y * $dbu)))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $rows}]

    set islands {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + $step_x * ($column + 0.5))}]
            set y [expr {round([$core yMin] + $step_y * ($row + 0.5))}]
            set place [free_place $x $y $half_x $half_y $blocked]
            if {$place eq ""} continue
            lassign $place free_x free_y
            if {hypot($free_x - $x, $free_y - $y) > min($step_x, $step_y) / 2} continue
            lappend islands [list [format spare_%02d [llength $islands]] $free_x $free_y]
        }
    }
    return $islands
}

# Find the nearest place where an island overlaps nothing blocked
# The candidates are the point itself and the points just outside each side of each box.
proc free_place {x y half_x half_y blocked} {
    set candidates [list [list $x $y]]
    foreach box $blocked {
        lassign $box lx ly ux uy
        foreach candidate [list [list [expr {$lx - $half_x}] $y] [list [expr {$ux + $half_x}] $y] \
                               [list $x [expr {$ly - $half_y}]] [list $x [expr {$uy + $half_y}]]] {
            lappend candidates $candidate
        }
    }
    set best ""
    set distance inf
    foreach candidate $candidates {
        lassign $candidate cx cy
        set clear 1
        foreach box $blocked {
            lassign $box lx ly ux uy
            if {$cx + $half_x > $lx && $cx - $half_x < $ux && $cy + $half_y > $ly && $cy - $half_y < $uy} {
                set clear 0
                break
            }
        }
        if {$clear && hypot($cx - $x, $cy - $y) < $distance} {
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            set best [list [expr {round($cx)}] [expr {round($cy)}]]
        }
    }
    return $best
}

# Find the scan output nets of the spare flops
# An ECO that takes a spare flop adds its loads to this net, and routes it again.
proc spare_scan_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm QN] getNet]
        if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    return $nets
}
