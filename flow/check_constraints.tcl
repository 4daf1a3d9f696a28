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

# Check the cuts of shift mode
# The functional inputs may reach only the D pins of scan flops and the reset synchronisers'
# first stages. Every path to a scan flop's D pin must be cut and every other one still timed,
# and every scan input and gate enable must keep its checks.
proc timed_ends {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]
}

if {[llength [get_clocks -quiet scan_clk]]} {
    set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
    set scan_data [dict create]
    foreach pin [get_pins -of_objects $scan_flops -filter "direction == input && name == D"] { dict set scan_data [get_full_name $pin] 1 }
    foreach {group pattern} {
        "channel 0" ch0_* "channel 1" ch1_* descriptor {desc_valid desc_id* desc_beats* desc_map*}
        "register port" {csr_req csr_write csr_addr* csr_wdata*} axi_rready axi_rready
        resets {aresetn dfi_rst0_n dfi_rst1_n reg_rst_n}
    } {
        set inputs [get_ports $pattern]
        set reached [dict create]
        foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] { dict set reached [get_full_name $pin] $pin }
        set cut [dict filter $reached script {name pin} { dict exists $scan_data $name }]
        set kept [dict filter $reached script {name pin} { expr {![dict exists $scan_data $name]} }]
        set timed [timed_ends -from $inputs -path_delay min_max]
        puts "check_constraints: $group: [dict size $cut] scan flop D pins cut, [dict size $kept] other ends kept, [llength $timed] ends timed"
        if {$timed ne [lsort [dict keys $kept]]} {
            error "check_constraints: the cut from $group differs from the D pins of scan flops, timed: [lrange $timed 0 4]"
        }
        dict for {name pin} $kept {
            if {[get_property $pin name] ne "D" || ![string match DFF* [get_property [get_cells -of_objects $pin] ref_name]]} {
                error "check_constraints: $group reach $name, which is neither a scan flop's nor a plain flop's D pin"
            }
        }
    }
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    foreach {kind pins} [list "scan inputs" [get_pins -of_objects $scan_flops -filter "name == SI"] \
                             "gate enables" [get_pins -quiet -of_objects $gates -filter "name == ENA"]] {
        if {![llength $pins]} { puts "check_constraints: no $kind"; continue }
        foreach delay {min max} {
            set timed [timed_ends -to $pins -path_delay $delay]
            puts "check_constraints: $kind: [llength $timed] of [llength $pins] timed for [expr {$delay eq "min" ? "hold" : "setup"}]"
            if {[llength $timed] != [llength $pins]} { error "check_constraints: [expr {[llength $pins] - [llength $timed]}] $kind lost their checks" }
        }
    }
}
puts "check_constraints: [file tail $::env(SDC_FILE)] is complete"
