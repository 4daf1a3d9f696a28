# Clock tree check for rrm

set mode $::env(CHECK_MODE)
source scripts/read_layout.tcl
source scripts/clock_trees.tcl
set prefix "check_clocks: $mode $corner"

# Limits in ps
set skew_limit 80.0
set insertion_limit 350.0
set crossing_limit 20.0

# Time the trees without derates
# The derates are a margin of the timing checks, not part of the tree, so the figures below
# are those of the tree itself.
read_sdc constraints/rrm_$mode.sdc
if {$mode eq "shift"} { hold_scan_enable }
unset_timing_derate
set_propagated_clock [all_clocks]
add_parasitics $block

# Count misses
set missed 0
proc expect {condition item detail} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "$::prefix: PASS $item"
    } else {
        incr ::missed
        puts "$::prefix: MISS $item: $detail"
    }
}

# Read the early and late rise arrival at a pin
proc arrivals {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    foreach time $times {
        if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
    }
    return $times
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Measure every tree
# Insertion delay and skew are taken from the late arrivals. The mean arrival of a register
# lies midway between early and late, as for the port budgets.
set latency [dict create]
set on_trees 0
foreach tree {aclk dfi_clk0 dfi_clk1 reg_clk} {
    lassign [tree_sinks $tree] sinks cells gates
    set late {}
    set unclocked 0
    foreach iterm $sinks {
        set times [arrivals $iterm]
        if {$times eq ""} { incr unclocked; continue }
        lappend late [lindex $times 1]
        dict set latency [[$iterm getInst] getName] [mean $times]
    }
    incr on_trees [llength [lmap iterm $sinks { if {[[[$iterm getInst] getMaster] isBlock]} continue; set iterm }]]

    # Measure the flops behind the clock gates apart
    set gated {}
    dict for {gate pins} $gates {
        if {![llength $pins]} {
            incr missed
            puts "$prefix: MISS gate $gate on $tree drives no clock pin"
        }
        foreach iterm $pins {
            set times [arrivals $iterm]
            if {$times ne ""} { lappend gated [lindex $times 1] }
        }
    }
    # Check that the spare flops hang on ungated leaves
    # An ECO that takes a spare flop rewires only its D and Q, so its clock must be free.
    set spares [lmap iterm $sinks { if {![string match spare_* [[$iterm getInst] getName]]} continue; set iterm }]
    if {[llength $spares]} {
        set behind_gates [lmap iterm [concat {*}[dict values $gates]] { if {![string match spare_* [[$iterm getInst] getName]]} continue; set iterm }]
        set first [expr {[llength $behind_gates] ? [[[lindex $behind_gates 0] getInst] getName] : ""}]
        expect {![llength $behind_gates]} "spare flops of $tree on ungated leaves" \
            "[llength $behind_gates] of [llength $spares] behind a clock gate, such as $first"
    }
    if {[llength $gated]} {
        puts [format "%s: tree %s has %d gated flops behind %d gates, late arrival %.1f to %.1f ps, mean %.1f ps" \
                  $prefix $tree [llength $gated] [dict size $gates] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] \
                  [mean $gated]]
    }
    if {![llength $sinks] || [llength $late] < [llength $sinks]} {
        incr missed
        puts "$prefix: MISS tree $tree: $unclocked of [llength $sinks] sinks carry no clock in this mode"
        continue
    }
    set latest [tcl::mathfunc::max {*}$late]
    set earliest [tcl::mathfunc::min {*}$late]
    set skew [expr {$latest - $earliest}]
    puts [format "%s: tree %s has %d sinks behind %d cells, late arrival %.1f to %.1f ps" \
              $prefix $tree [llength $sinks] $cells $earliest $latest]
    expect {$latest < $insertion_limit} "insertion delay of $tree" \
        [format "%.1f ps, limit %.0f ps" $latest $insertion_limit]
    expect {$skew < $skew_limit} "skew of $tree" [format "%.1f ps, limit %.0f ps" $skew $skew_limit]
}

# Check that every register is on a tree
# A flop behind a gate that the walk cannot pass would be on none.
set registers 0
foreach inst [$block getInsts] {
    if {[has_clock_pin $inst] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} { incr registers }
}
expect {$on_trees == $registers} "registers on trees" "[expr {$registers - $on_trees}] of $registers registers are on no tree"

# Find the register that drives a pin
# Only buffers and inverters may lie between a synchroniser and its source register.
proc source_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        set inst [$driver getInst]
        if {[has_clock_pin $inst]} { return [$inst getName] }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
                return [source_register $input]
            }
        }
    }
    return ""
}

# Group the crossing registers
# Each entry holds a name, the receiving registers and the launching registers.
set crossings {}
foreach channel {0 1} {
    set handoff [lsearch -all -inline -glob [dict keys $latency] u_ingress$channel.handoff_*]
    set capture [lsearch -all -inline -glob [dict keys $latency] u_ingress$channel.capture_*]
    lappend crossings [list "channel $channel hand-off" $handoff $capture]
}
set synchronisers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_csr\.(u_\w+_sync)\.stage[12]} [$inst getName] -> unit]} { dict lappend synchronisers $unit $inst }
}
dict for {unit stages} $synchronisers {
    set sources [dict create]
    foreach inst $stages {
        if {![string match *.stage1* [$inst getName]]} continue
        set launch [source_register [$inst findITerm D]]
        if {$launch eq ""} {
            incr missed
            puts "$prefix: MISS $unit: no source register found for [$inst getName]"
            continue
        }
        dict set sources $launch 1
    }
    lappend crossings [list "register block $unit" [lmap inst $stages { $inst getName }] [dict keys $sources]]
}

# Compare the mean arrivals at each crossing
# Only the functional mode is held to the limit. In shift mode every scan flop takes its
# scan input and no chain leaves its tree, so the figures are only reported.
foreach crossing $crossings {
    lassign $crossing name receivers launchers
    set unclocked [lmap register [concat $receivers $launchers] {
        if {[dict exists $latency $register]} continue
        set register
    }]
    if {![llength $receivers] || ![llength $launchers] || [llength $unclocked]} {
        incr missed
        puts "$prefix: MISS $name: registers missing or off every tree ([llength $receivers] receiving,\
              [llength $launchers] launching, [llength $unclocked] without a clock)"
        continue
    }
    set receiving [mean [lmap register $receivers { dict get $latency $register }]]
    set launching [mean [lmap register $launchers { dict get $latency $register }]]
    set gap [expr {$receiving - $launching}]
    puts [format "%s: %s: mean arrival %.1f ps at %d receiving and %.1f ps at %d launching registers" \
              $prefix $name $receiving [llength $receivers] $launching [llength $launchers]]
    if {$mode eq "func"} {
        expect {abs($gap) < $crossing_limit} "crossing $name" [format "trees differ by %.1f ps, limit %.0f ps" $gap $crossing_limit]
    }
}

# Report the verdict
if {$missed} {
    puts "$prefix: FAIL, [expr {$missed == 1 ? "1 miss" : "$missed misses"}]"
    exit 1
}
puts "$prefix: PASS"
