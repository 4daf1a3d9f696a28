# Stand-alone constraints of one mode

# Commands written out, and the queries whose results they name
namespace eval ::standalone {
    variable traced {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_clock_groups set_case_analysis set_driving_cell set_drive set_load
        set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay
        set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
        set_max_capacitance set_max_fanout set_clock_sense set_sense}
    variable queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks}
    variable kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}
}

proc ::standalone::note {line} {
    variable notes
    lappend notes $line
}

# Write the comments held back, then the command
proc ::standalone::put {line} {
    variable notes
    variable channel
    variable blank
    foreach note $notes {
        if {$note eq "" && $blank} continue
        puts $channel $note
        set blank [expr {$note eq ""}]
    }
    set notes {}
    puts $channel $line
    set blank 0
}

# Give a value as SDC text
proc ::standalone::word {value} {
    variable expressions
    variable kinds
    if {[dict exists $expressions $value]} { return [dict get $expressions $value] }
    if {[regexp {^(_[0-9a-f]+_p_(\w+)\s*)+$} $value -> first kind] && [dict exists $kinds $kind]} {
        return "\[[dict get $kinds $kind] {[join [lmap object $value { get_full_name $object }]]}\]"
    }
    if {[string is double -strict $value]} { return [format %.10g $value] }
    if {[regexp {^[-\w.]+$} $value]} { return $value }
    return "{[join $value]}"
}

# Run a query and keep the SDC text of its result
proc ::standalone::query {command args} {
    variable expressions
    set result [uplevel 1 [list ::standalone::real_$command {*}$args]]
    if {[info level] == 1 && $result ne ""} {
        set words [lmap arg $args { expr {[string match -* $arg] ? $arg : "{[join $arg]}"} }]
        dict set expressions $result "\[[join [list $command {*}$words]]\]"
    }
    return $result
}

# Run a traced command and write it out
proc ::standalone::called {command args} {
    set result [uplevel 1 [list ::standalone::real_$command {*}$args]]
    if {[info level] == 1} {
        if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $args} {
            budget $command $args
        } else {
            put [join [list $command {*}[lmap arg $args { word $arg }]]]
        }
    }
    return $result
}

# Read a clock's early and late arrival at a pin
proc ::standalone::arrival {clock pin} {
    variable scene
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "standalone: no rising edge of $clock at [get_full_name $pin]"
    }
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    list [expr {$early - $rise}] [expr {$late - $rise}]
}

# Write a budget from a reference pin as a number from the clock port
# An input counts from the pin's late arrival for setup and its early one for hold, and an
# output the other way round, as the timer takes them.
proc ::standalone::budget {command arguments} {
    variable corner
    variable notes
    variable last_reference
    set reference [lindex $arguments [lsearch -exact $arguments -reference_pin]+1]
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    if {[string match _*_p_Clock $clock]} { set clock [get_name $clock] }
    if {"-clock_fall" in $arguments} { error "standalone: a budget from a falling edge at a reference pin" }
    set words {}
    set sides {}
    set delay ""
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set argument [lindex $arguments $at]
        if {$argument eq "-reference_pin"} {
            incr at
        } elseif {$argument in {-max -min}} {
            lappend sides [string range $argument 1 end]
        } elseif {[regexp {^-[a-z_]+$} $argument]} {
            lappend words $argument
            if {$argument eq "-clock"} { lappend words [word [lindex $arguments [incr at]]] }
        } elseif {$delay eq ""} {
            set delay $argument
        } else {
            lappend words [word $argument]
        }
    }
    lassign [arrival $clock $reference] early late
    set pin [get_full_name $reference]
    if {$last_reference ne [list $clock $pin] || [llength $notes]} {
        note [format "# Counts from the %s arrival at %s, %.2f ps early and %.2f ps late at %s" $clock $pin $early $late $corner]
        set last_reference [list $clock $pin]
    }
    foreach side [expr {[llength $sides] ? $sides : {max min}}] {
        if {$command eq "set_input_delay"} {
            set number [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set number [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        put [join [list $command {*}[lrange $words 0 end-1] -$side [format %.2f $number] [lindex $words end]]]
    }
}

# Follow a source command of the SDC
# The installed helper is read as it is, and the comment above it goes with it.
proc ::standalone::include {path} {
    variable notes
    if {[string match /opt/signoff/* [file normalize $path]]} {
        set notes [lrange $notes 0 end-1]
        uplevel #0 [list source $path]
    } else {
        run $path 1
    }
}

# Run one SDC file
# Comment lines become notes, so that those inside a loop come out above each command.
proc ::standalone::run {path {keep_title 0}} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [lrange [split $text \n] [expr {$keep_title ? 0 : 1}] end] {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            lappend lines [list ::standalone::note $trimmed]
        } elseif {[regexp {^source\s+(.+)$} $trimmed -> target]} {
            lappend lines "::standalone::include $target"
        } else {
            lappend lines $line
        }
    }
    set previous [info script]
    info script $path
    try {
        uplevel #0 [join $lines \n]
    } finally {
        info script $previous
    }
}

# Read a mode's SDC and write it standing alone
# The SDC runs with its commands traced, and each call at the file's own level is written out
# again with values in place of variables and loops. A budget that counts from a reference pin
# becomes a number from the clock edge at the port, which holds at the corner of this session
# only. Comments stay above the commands that follow them.
proc write_standalone_sdc {sdc scene corner title path} {
    namespace eval ::standalone {
        set notes {}
        set expressions [dict create]
        set last_reference ""
        set blank 0
    }
    set ::standalone::scene $scene
    set ::standalone::corner $corner
    set ::standalone::channel [open $path w]
    puts $::standalone::channel "# $title"
    puts $::standalone::channel "# Port budgets are numbers from the clock edge at the clock port, and they hold at $corner alone."
    foreach command [concat $::standalone::traced $::standalone::queries] {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::standalone::real_$command
        set handler [expr {$command in $::standalone::queries ? "query" : "called"}]
        interp alias {} ::$command {} ::standalone::$handler $command
    }
    try {
        ::standalone::run $sdc
        ::standalone::note ""
        ::standalone::note "# Built clock trees"
        ::standalone::put "set_propagated_clock \[all_clocks\]"
        set_propagated_clock [all_clocks]
    } finally {
        foreach command [concat $::standalone::traced $::standalone::queries] {
            if {[info commands ::standalone::real_$command] eq ""} continue
            interp alias {} ::$command {}
            rename ::standalone::real_$command ::$command
        }
        close $::standalone::channel
    }
}
