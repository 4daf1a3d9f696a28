# Scan chain stitching for rrm

set block [ord::get_db_block]

# Sort scan flops by clock tree
# Chains never cross trees: aclk takes most of them, and each other tree gets one. A flop's
# tree is found by walking from the root muxes through buffers and clock gates.
set chain_plan {aclk 13 dfi_clk0 1 dfi_clk1 1 reg_clk 1}
set domain_of [dict create]
dict for {clock mux} [clock_muxes] {
    foreach pin [clock_sinks [output_net $mux]] {
        set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { dict set domain_of [$inst getName] $clock }
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
        error "scan_stitch: [$inst getName] is on no clock tree of the plan"
    }
}

# Find the flop that a flop's QN feeds alone
# A flop whose QN reaches one D pin and nothing else, directly or through one inverter, is
# kept just ahead of that flop. The second stage then shifts from the first, so a
# synchroniser's first stage feeds nothing but its second stage, and no chain ends on it.
proc sole_successor {flop domain_of} {
    set net [[$flop findITerm QN] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} { set iterm } else continue }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[string match INV* [$master getName]] || [string match BUF* [$master getName]]} {
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
        set load [lindex $loads 0]
        set inst [$load getInst]
    }
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of [$inst getName]]} { return "" }
    if {[dict get $domain_of [$inst getName]] ne [dict get $domain_of [$flop getName]]} { return "" }
    return $inst
}

set successor [dict create]
set has_predecessor [dict create]
dict for {name clock} $domain_of {
    set next [sole_successor [$block findInst $name] $domain_of]
    if {$next ne "" && $next ne [$block findInst $name]} {
        dict set successor $name [$next getName]
        dict set has_predecessor [$next getName] 1
    }
}

# Build units of linked flops, placed at their first flop
# Flops that only feed each other in a ring have no first flop. The ring is cut anywhere.
set units [dict create]
set linked [dict create]
foreach pass {heads rings} {
    dict for {name clock} $domain_of {
        if {[dict exists $linked $name] || ($pass eq "heads" && [dict exists $has_predecessor $name])} continue
        set members [list $name]
        dict set linked $name 1
        while {[dict exists $successor [lindex $members end]] && ![dict exists $linked [dict get $successor [lindex $members end]]]} {
            lappend members [dict get $successor [lindex $members end]]
            dict set linked [lindex $members end] 1
        }
        lassign [[$block findInst $name] getLocation] x y
        dict lappend units $clock [list $x $y $members]
    }
}

# Order each chain
# The flops of a tree are cut into stripes from west to east, one a chain, with equal flop
# counts. A chain runs north along the west half of its stripe and back south along the east
# half, so that both ends lie near the scan pins on the south edge.
proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}

proc loop_order {stripe} {
    set by_x [lsort -integer -index 0 $stripe]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    set order {}
    foreach unit [concat $west $east] { lappend order {*}[lindex $unit 2] }
    return $order
}

set chains {}
foreach {clock count} $chain_plan {
    set sorted [lsort -integer -index 0 [dict get $units $clock]]
    set total [flop_count $sorted]
    set stripe {}
    set filled 0
    set made 0
    foreach unit $sorted {
        lappend stripe $unit
        incr filled [llength [lindex $unit 2]]
        if {$made < $count - 1 && $filled >= $total * ($made + 1) / double($count)} {
            lappend chains [list $clock [loop_order $stripe]]
            set stripe {}
            incr made
        }
    }
    lappend chains [list $clock [loop_order $stripe]]
}

# Connect the chains
# Each scan output is taken from the tie that held it low. A buffer or tie left with no load
# is removed, and so is what fed only that cell.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} return
    set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { if {$input ne "NULL"} { remove_dead_driver $input } }
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# Generated by flow/scan_stitch.tcl: chain, clock, flops from scan_in to scan_out"
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $flops {
        set flop [$block findInst $name]
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    remove_dead_driver $tied
    puts $listing "$index $clock [join $flops { }]"
    puts "scan_stitch: chain $index on $clock, [llength $flops] flops, [llength [lsearch -all $flops spare_*]] of them spare"
    incr index
}
close $listing

set stitched [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 1] }]]
if {$stitched != [dict size $domain_of]} {
    error "scan_stitch: $stitched of [dict size $domain_of] scan flops are on the chains"
}
