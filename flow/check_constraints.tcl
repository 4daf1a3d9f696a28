# Constraint check for rrm

source flow/platform.tcl
read_db $::env(RESULTS_DIR)/5_gpl.odb
read_sdc $::env(SDC_FILE)

# Report gaps in the constraints
# Ports without output delays, unclocked registers, loops and stray generated clocks fail.
sta::with_output_to_variable gaps { check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "check_constraints: [file tail $::env(SDC_FILE)] leaves gaps"
}

# Check what is left unclocked
# An input without a delay must be asynchronous, and an endpoint that no clocked path reaches
# must be reached from such an input. Both are then timed by set_max_delay alone.
proc bounded {kind names} {
    foreach name $names {
        set paths [find_timing_paths -$kind [expr {$kind eq "from" ? [get_ports $name] : [get_pins $name]}] -path_delay max]
        if {![llength $paths]} { error "check_constraints: $name has neither a clock nor a bound" }
        puts "check_constraints: $name is bounded by set_max_delay alone"
    }
}

proc listed {report} {
    lmap line [split $report \n] { if {[string match "  *" $line]} { string trim $line } else continue }
}

sta::with_output_to_variable gaps { check_setup -verbose -no_input_delay }
bounded from [listed $gaps]
sta::with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints }
bounded to [listed $gaps]
puts "check_constraints: [file tail $::env(SDC_FILE)] is complete"
