# Scan chain order of the final layout

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
# Each hit comes with the number of inverters passed on the way.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $iterm $inversions]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend pending [list [output_net $inst] [expr {$inversions + [string match INV* $master]}]]
            }
        }
    }
    return $found
}

# Find the root mux behind a flop's clock pin
# The climb passes buffers, inverters and clock gates.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
}

set block [ord::get_db_block]
set tree_of [dict create]
dict for {tree mux} [clock_muxes] { dict set tree_of [$mux getName] $tree }

# Trace each chain from its scan input
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set inversions 0
    set elements {}
    set seen [dict create]
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { error "handoff: chain $index reaches [llength $loads] scan pins after [llength $elements] flops" }
        lassign [lindex $loads 0] load passed
        incr inversions $passed
        if {[string match *dbBTerm* $load]} break
        set flop [$load getInst]
        if {[dict exists $seen [$flop getName]]} { error "handoff: chain $index closes a loop at [$flop getName]" }
        dict set seen [$flop getName] 1
        lappend elements [list [$flop getName] [expr {$inversions % 2}]]
        # QN gives the complement of what SI shifted in
        incr inversions
        set net [[$flop findITerm QN] getNet]
    }
    set trees [lsort -unique [lmap element $elements {
        set root [clock_root [$block findInst [lindex $element 0]]]
        expr {[dict exists $tree_of $root] ? [dict get $tree_of $root] : "none"}
    }]]
    if {[llength $trees] != 1 || $trees eq "none"} { error "handoff: chain $index runs on the trees [join $trees {, }]" }
    lappend chains [list $index $trees [$load getName] [expr {$inversions % 2}] $elements]
    puts "handoff: chain $index on the $trees tree, [llength $elements] flops, from scan_in\[$index\] to [$load getName]"
}

# Hold the order against the stitch listing
if {[file exists $::env(RESULTS_DIR)/scan_chains.txt]} {
    set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
    set stitched [lmap line [split [read $channel] \n] { if {[regexp {^\d+ } $line]} { lrange [split $line] 2 end } else continue }]
    close $channel
    set traced [lmap chain $chains { lmap element [lindex $chain 4] { lindex $element 0 } }]
    if {$stitched ne $traced} { error "handoff: the chains of the final layout differ from the stitch listing" }
    puts "handoff: the chains agree with the stitch listing"
}

# Write the chains
set polarity {0 true 1 inverted}
set channel [open $views/scan_chains.txt w]
puts $channel "# Kranj-RRM scan chains in shift order"
puts $channel "# Each flop is listed with the polarity of the bit it holds against the bit shifted in at the"
puts $channel "# chain's scan input. Every chain shifts on scan_clk through the root mux of its tree. Names"
puts $channel "# are given as the timer reads them from the netlist."
foreach chain $chains {
    lassign $chain index tree output inverted elements
    puts $channel ""
    puts $channel "chain $index"
    puts $channel "tree $tree"
    puts $channel "length [llength $elements]"
    puts $channel "scan_in scan_in\[$index\]"
    puts $channel "scan_out $output [dict get $polarity $inverted]"
    set position 0
    foreach element $elements {
        puts $channel "[incr position] [string map {\\ {}} [lindex $element 0]] [dict get $polarity [lindex $element 1]]"
    }
}
close $channel
puts "handoff: wrote $views/scan_chains.txt, [llength $chains] chains"
