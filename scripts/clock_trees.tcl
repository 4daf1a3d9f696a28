# Clock tree walks

# Test for a clock pin
proc has_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Collect the sinks of a tree
# The walk starts at the functional clock port and passes its root mux, so it finds the same
# sinks in both modes. It stops at every clock pin and never passes a register.
proc tree_sinks {port} {
    set sinks {}
    set cells [dict create]
    set queue [list [[$::block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks $iterm
                continue
            }
            set inst [$iterm getInst]
            if {[has_clock_pin $inst]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return [list $sinks [dict size $cells]]
}
