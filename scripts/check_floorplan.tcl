# Floorplan check for rrm

source flow/settings.tcl
source flow/platform.tcl

# Count each item
set passed 0
set missed 0
proc pass {item} {
    incr ::passed
    puts "check_floorplan: PASS $item"
}
proc miss {item} {
    incr ::missed
    puts "check_floorplan: MISS $item"
}
proc expect {condition item detail} {
    if {[uplevel 1 [list expr $condition]]} { pass $item } else { miss "$item: $detail" }
}

# Check the flow settings
expect {$DIE_WIDTH == 182.574 && $DIE_HEIGHT == 123.120} "setting outline" \
    "the die is set to $DIE_WIDTH x $DIE_HEIGHT um, not the frozen 182.574 x 123.120 um"
expect {$MAX_ROUTING_LAYER eq "M7" && $MIN_ROUTING_LAYER in {M1 M2}} "setting signal layers" \
    "signals run on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, not within M1 to M7"
expect {$PDN_LAYERS eq {M8 M9}} "setting power layers" "the mesh is on $PDN_LAYERS, not M8 and M9"
expect {$IO_PLACER_H eq {M4 M6} && $IO_PLACER_V eq {M5 M7}} "setting pin layers" \
    "pins go on $IO_PLACER_H and $IO_PLACER_V"
expect {[lindex $MACRO_PLACE_HALO 0] > 0 && [lindex $MACRO_PLACE_HALO 1] > 0} "setting halo" \
    "MACRO_PLACE_HALO is $MACRO_PLACE_HALO"

# Read the layout
# The stage is floorplan, global or placed.
set path $::env(CHECK_LAYOUT)
set stage $::env(CHECK_STAGE)
puts "check_floorplan: reading $path"
if {[file extension $path] eq ".odb"} { read_db $path } else { read_def $path }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Check utilisation
# The outline was sized for 54% at RTL freeze and is held above. The three-entry order queues
# came after the freeze and filled 58% of the same core, and the clock gates of release 2.0 with
# their enable logic 61.5% (run 27), so the floorplan is held under 62%. Scan flops and repair
# buffers come later, so a placed layout is only held under 70%.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilisation [expr {100.0 * $used / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
    expect {$utilisation <= 62} "utilisation" "[format %.1f $utilisation]% of the core, over 62%"
} else {
    expect {$utilisation <= 70} "utilisation" "[format %.1f $utilisation]% of the core, over 70%"
}

# Check the outline
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
expect {abs($die_width - 182.574) < 0.0005 && abs($die_height - 123.120) < 0.0005} "die" \
    "die [format %.3f $die_width] x [format %.3f $die_height] um, not the frozen 182.574 x 123.120 um"
set aspect [expr {$core_width / $core_height}]
expect {abs($aspect - 1.5) <= 0.1} "outline" \
    "core [format %.1f $core_width] x [format %.1f $core_height] um is [format %.2f $aspect]:1, not 1.5:1 wide"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the macros
set rows {south {} north {}}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {^u_slice0[./]u_bank([0-3])$} $name -> bank]} {
        dict lappend rows south [list $bank $inst]
    } elseif {[regexp {^u_slice1[./]u_bank([0-3])$} $name -> bank]} {
        dict lappend rows north [list $bank $inst]
    } elseif {[regexp {^u_context_store[./]u_ram$} $name]} {
        set context $inst
    } else {
        miss "macro $name: not a bank or the context store"
    }
}
expect {[llength $macros] == 9 && [info exists context]} "macro count" "[llength $macros] macros, not 8 banks and a context store"
if {[info exists context]} { dict lappend rows north [list 4 $context] }

# Check each macro row
# Slice 0 lies on the south core edge with its pin edge facing north (MX). Slice 1 and the
# context store lie on the north core edge, pins facing south (R0), in order west to east.
lassign [lmap value {xMin yMin xMax yMax} { $core $value }] core_lx core_ly core_ux core_uy
foreach {row orientation} {south MX north R0} {
    set previous ""
    foreach entry [lsort -integer -index 0 [dict get $rows $row]] {
        set inst [lindex $entry 1]
        set name [$inst getName]
        set box [$inst getBBox]
        expect {[$inst getOrient] eq $orientation} "macro $name orientation" "[$inst getOrient], not $orientation"
        if {$row eq "south"} {
            expect {[$box yMin] == $core_ly} "macro $name edge" "not flush with the south core edge"
        } else {
            expect {$core_uy - [$box yMax] < $row_height} "macro $name edge" "not flush with the north core edge"
        }
        if {$previous ne ""} {
            expect {[$box xMin] > [[$previous getBBox] xMax]} "macro $name order" "not east of [$previous getName]"
        }
        set previous $inst
    }
}

# Check placement of each macro
# Each lies in the core on the site grid, overlaps no other macro, and keeps its halo clear
# of cells. Global placement may still leave cells over a macro edge, so the keep-out is
# judged only on a legal placement.
set halo_x [expr {round([lindex $MACRO_PLACE_HALO 0] * $dbu)}]
set halo_y [expr {round([lindex $MACRO_PLACE_HALO 1] * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    expect {[$box xMin] >= $core_lx && [$box yMin] >= $core_ly && [$box xMax] <= $core_ux && [$box yMax] <= $core_uy} \
        "macro $name in core" "outside the core"
    expect {([$box xMin] - $core_lx) % $site_width == 0 && ([$box yMin] - $core_ly) % $row_height == 0} \
        "macro $name on grid" "origin off the site grid"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name fixed" "placement status [$inst getPlacementStatus]"
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set far [$other getBBox]
        expect {[$box xMax] <= [$far xMin] || [$far xMax] <= [$box xMin] || [$box yMax] <= [$far yMin] || [$far yMax] <= [$box yMin]} \
            "macros $name and [$other getName] apart" "they overlap"
    }
    set halo [$inst getHalo]
    expect {$halo ne "NULL" && [$halo xMin] >= $halo_x && [$halo yMin] >= $halo_y && [$halo xMax] >= $halo_x && [$halo yMax] >= $halo_y} \
        "macro $name halo" "no halo of $MACRO_PLACE_HALO um"
    set keep_lx [expr {[$box xMin] - $halo_x}]
    set keep_ly [expr {[$box yMin] - $halo_y}]
    set keep_ux [expr {[$box xMax] + $halo_x}]
    set keep_uy [expr {[$box yMax] + $halo_y}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $keep_lx && [$area yMin] <= $keep_ly && [$area xMax] >= $keep_ux && [$area yMax] >= $keep_uy} { set covered 1 }
    }
    expect {$covered} "macro $name blockage" "no placement blockage over the macro and its halo"
    if {$stage ne "global"} {
        set intruders {}
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
            set area [$cell getBBox]
            if {[$area xMax] > $keep_lx && [$area xMin] < $keep_ux && [$area yMax] > $keep_ly && [$area yMin] < $keep_uy} {
                lappend intruders [$cell getName]
            }
        }
        expect {![llength $intruders]} "macro $name keep-out" "[llength $intruders] cells inside, such as [lindex $intruders 0]"
    }
}

# Check the clock gates
# Each gate drives the flops of one bank slice, at most 64, as a leaf cluster. Once placed it
# stands at their centroid, within a few rows of legalisation.
set gate_count 0
set far {}
set crowded {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gate_count
    set net [[$inst findITerm GCLK] getNet]
    set flops [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]}]
    if {![llength $flops] || [llength $flops] > 64} { lappend crowded "[$inst getName] ([llength $flops])" }
    if {$stage ne "placed" || ![llength $flops]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { [$flop getBBox] xCenter }]] / double([llength $flops])}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { [$flop getBBox] yCenter }]] / double([llength $flops])}]
    set distance [expr {(abs([[$inst getBBox] xCenter] - $x) + abs([[$inst getBBox] yCenter] - $y)) / $dbu}]
    if {$distance > 3.0} { lappend far "[$inst getName] ([format %.1f $distance] um)" }
}
puts "check_floorplan: $gate_count clock gates"
expect {![llength $crowded]} "gate loads" "[llength $crowded] gates drive no flop or more than 64, such as [lindex $crowded 0]"
if {$stage eq "placed"} {
    expect {![llength $far]} "gate places" "[llength $far] gates stand over 3 um from the centroid of their flops, such as [lindex $far 0]"
}

# Check pin sides
# Each group of ports has its edge, its layers and its stretch of edge.
lassign [lmap value {xMin yMin xMax yMax} { $die $value }] die_lx die_ly die_ux die_uy
set middle [expr {($core_ly + $core_uy) / 2}]
set south_end [expr {[info exists context] ? [lindex [lsort -integer [lmap entry [dict get $rows south] { [[lindex $entry 1] getBBox] xMax }]] end] : 0}]
set desc_east 0
foreach bterm [$block getBTerms] {
    if {[string match desc_* [$bterm getName]]} {
        set desc_east [expr {max($desc_east, [[$bterm getBBox] xMax])}]
    }
}
set groups [list \
    {ch0_* dfi_clk0 dfi_rst0_n} left {M4 M6} {$y < $middle} "in the southern half" \
    {ch1_* dfi_clk1 dfi_rst1_n} left {M4 M6} {$y > $middle} "in the northern half" \
    {desc_*} top {M5 M7} 1 "" \
    {csr_* reg_clk reg_rst_n} top {M5 M7} {$x >= $desc_east} "east of the descriptor pins" \
    {axi_*} right {M4 M6} 1 "" \
    {aclk aresetn scan_clk scan_en test_mode scan_in* scan_out*} bottom {M5 M7} {$x > $south_end} "east of slice 0" \
    {VDD VSS} any {M9} 1 ""]
set wrong [dict create]
set counts [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set found 0
    foreach {patterns edge layers where place} $groups {
        if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set found 1
        dict incr counts $patterns
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set side [expr {[$shape xMin] == $die_lx ? "left" : [$shape xMax] == $die_ux ? "right" :
                               [$shape yMin] == $die_ly ? "bottom" : [$shape yMax] == $die_uy ? "top" : "inside"}]
                if {$edge ne "any" && $side ne $edge} {
                    dict lappend wrong "$name on $side, not $edge" 1
                } elseif {$layer ni $layers} {
                    dict lappend wrong "$name on $layer, not $layers" 1
                } elseif {![expr $where]} {
                    dict lappend wrong "$name not $place" 1
                }
            }
        }
        if {![llength [$bterm getBPins]]} { dict lappend wrong "$name unplaced" 1 }
        break
    }
    if {!$found} { dict lappend wrong "$name in no group" 1 }
}
foreach {patterns edge layers where place} $groups {
    expect {[dict exists $counts $patterns]} "pin group $patterns" "no such port"
}
if {[dict size $wrong]} {
    foreach problem [lrange [dict keys $wrong] 0 19] { miss "pins $problem" }
} else {
    pass "pin sides"
}

# Check supply layers
# Supply wires run on M1 and M2 rails, the M5 straps and stacks, and the M8 and M9 mesh.
# Signal pins stay at M7 and below.
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} { lappend supply_layers [[$shape getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
expect {"M8" in $supply_layers && "M9" in $supply_layers} "power mesh" "supply wires only on $supply_layers"
expect {"Pad" ni $supply_layers} "power top layer" "supply wires above M9"

if {$missed} {
    puts "check_floorplan: $passed passed, $missed failed"
    error "check_floorplan: [file tail $path] misses $missed floorplan targets"
}
puts "check_floorplan: $passed passed, 0 failed"
