# Clock tree walks

source flow/clock_trees.tcl

# Test for a clock pin
proc has_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Collect the sinks of a tree
# The walk starts at the functional clock port and passes its root mux, so it finds the same
# sinks in both modes. It passes clock gates, stops at every other clock pin and never passes a
# register. The gates met on the way are returned with the sinks behind each.
proc tree_sinks {port} {
    set sinks {}
    set cells [dict create]
    set gates [dict create]
    set queue [list [list [[$::block findBTerm $port] getNet] ""]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gate
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                dict set cells [$inst getName] 1
                dict set gates [$inst getName] {}
                set output [$inst findITerm GCLK]
                if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [$inst getName]] }
                continue
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks $iterm
                if {$gate ne ""} { dict lappend gates $gate $iterm }
                continue
            }
            if {[has_clock_pin $inst]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $gate] }
            }
        }
    }
    return [list $sinks [dict size $cells] $gates]
}
