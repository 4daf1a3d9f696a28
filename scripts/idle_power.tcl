# Standard-cell power of rrm at idle
#
# Reads the final layout with the Liberty of the power corner (scripts/read_layout.tcl, with
# CHECK_LAYOUT and CHECK_CORNER), the extraction of that layout (IDLE_SPEF) and the activity that
# tests/idle/rrm_idle_tb.sv wrote (IDLE_SAIF, under the scope IDLE_SCOPE, IDLE_PS long). Power is
# taken as sign-off takes it: the timer defines no clock, so every activity is the simulation's,
# and only the drivers and loads of the ports come from the constraints. Cells are grouped as
# sign-off groups them: a cell with an output that carries a clock in functional mode is clock,
# another register is sequential, the rest combinational. The macros are left out.

proc fail {message} {
    puts "idle_power: FAIL, $message"
    exit 1
}

# Check the inputs before the long reads
foreach name {CHECK_LAYOUT IDLE_SPEF IDLE_SAIF IDLE_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not given" }
}
foreach name {CHECK_LAYOUT IDLE_SPEF IDLE_SAIF} {
    set file $::env($name)
    if {![file exists $file]} { fail "no file $file ($name)" }
    if {[file size $file] == 0} { fail "$file is empty ($name)" }
}
set saif $::env(IDLE_SAIF)
set scope $::env(IDLE_SCOPE)

# Read the length of the activity window from the SAIF header
set channel [open $saif]
set header [read $channel 2000]
close $channel
if {![regexp {\(SAIFILE} $header]} { fail "$saif is not a SAIF file" }
if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\s*\)} $header -> scale unit] ||
    ![regexp {\(DURATION\s+([0-9.eE+]+)\s*\)} $header -> duration]} {
    fail "$saif has no TIMESCALE or DURATION"
}
set window_ps [expr {$duration * $scale * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1e6} $unit]}]
if {$window_ps <= 0} { fail "$saif covers no time" }
if {[info exists ::env(IDLE_PS)] && abs($window_ps - $::env(IDLE_PS)) > 1.0} {
    fail "$saif covers [format %.0f $window_ps] ps, and the window is $::env(IDLE_PS) ps"
}

# Layout, Liberty and extraction
source scripts/read_layout.tcl
puts "idle_power: corner $corner, extraction $::env(IDLE_SPEF)"
read_spef $::env(IDLE_SPEF)

# Group the cells
# The functional constraints give the clocks that decide the clock group. They are then deleted,
# so that the timer puts no clock's own rate on any pin, and the derates go too; the drivers and
# loads of the ports stay.
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rrm_func.sdc"}]
set_propagated_clock [all_clocks]
set group [dict create]
foreach inst [all_registers -cells] { dict set group [get_full_name $inst] sequential }
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { dict set group [get_full_name [$pin instance]] clock }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
delete_clock -all
unset_timing_derate
if {[llength [all_clocks]]} { fail "clocks are left after delete_clock" }

# Read the activity
# The simulator writes the activity of the nets of each module instance, and none of the kit's
# cells, so every net found directly under the scope gives its activity to all the pins on it:
# its transitions over the window, and its share of the window at 1. Time at X counts as neither.
proc saif_nets {file scope} {
    set nets [dict create]
    set path {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\((SAIFILE|INSTANCE|NET|PORT)(\s+(\S+))?$} $line -> kind - name]} {
            lappend path [expr {$kind eq "INSTANCE" ? $name : "($kind"}]
        } elseif {$line eq ")"} {
            set path [lrange $path 0 end-1]
        } elseif {[lindex $path end] eq "(NET" && [join [lmap level [lrange $path 1 end-1] { string map {\\ {}} $level }] /] eq $scope} {
            if {![regexp {^\((\S+)\s.*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name high count]} {
                error "unreadable line in $file: $line"
            }
            dict set nets [string map {\\ {}} $name] [list $count $high]
        }
    }
    close $channel
    return $nets
}
if {[catch { saif_nets $saif $scope } nets]} { fail $nets }
set_cmd_units -time ns
set matched 0
foreach {name values} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr matched
    lassign $values count high
    set pins [lmap iterm [$net getITerms] { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    if {![llength $pins]} continue
    set_power_activity -pins $pins -density [expr {$count / ($window_ps / 1000.0)}] -duty [expr {double($high) / $duration}]
}
puts "idle_power: [dict size $nets] nets under $scope in $saif, $matched of them in the layout"
if {$matched == 0} { fail "no pin took an activity from $saif: the scope $scope matches nothing" }

# Count the pins that took an activity from the file
# Only the pins of standard cells count, as only their power is reported.
set pins 0
set annotated 0
set missed {}
foreach inst [sta::network_leaf_instances] {
    if {[get_full_name $inst] in $macros} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[$inst liberty_cell] eq "NULL"} { fail "[get_full_name $inst] has no Liberty cell at $corner" }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        } elseif {[llength $missed] < 5} {
            lappend missed [get_full_name $pin]
        }
    }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "idle_power: %d of %d standard-cell pins (%.2f%%) took their activity from %s under %s" \
    $annotated $pins $share $saif $scope]
if {$annotated == 0} { fail "no pin took an activity from $saif: the scope $scope matches nothing" }
if {$share < 95.0} { fail [format "only %.2f%% of the pins took an activity, at least 95%% must; not: %s" $share [join $missed {, }]] }

# Sum the power of the standard cells
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0 clock 0.0 sequential 0.0 combinational 0.0]
set counts [dict create clock 0 sequential 0 combinational 0]
set out [expr {[info exists ::env(IDLE_OUT)] ? $::env(IDLE_OUT) : ""}]
if {$out ne ""} {
    set table [open $out w]
    puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {$name in $macros || [$inst liberty_cell] eq "NULL"} continue
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $power] != 4} { fail "the timer gave '$power' as the power of $name" }
    foreach value $power {
        if {![string is double -strict $value] || $value < 0 || $value > 1.0} { fail "the timer gave '$power' as the power of $name" }
    }
    lassign $power internal switching leakage total
    set kind [expr {[dict exists $group $name] ? [dict get $group $name] : "combinational"}]
    foreach {key value} [list internal $internal switching $switching leakage $leakage total $total $kind $total] {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
    dict incr counts $kind
    if {$out ne ""} { puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $kind {*}$power] \t] }
}
if {$out ne ""} { close $table }
if {[dict get $sums total] <= 0} { fail "the standard cells draw no power" }

# Report
# One line a figure, in mW, for the make target to read.
proc mw {watts} { format %.3f [expr {$watts * 1e3}] }
set window [format "%.1f ns" [expr {$window_ps / 1000.0}]]
puts "idle_power: standard cells [mw [dict get $sums total]] mW total, internal [mw [dict get $sums internal]], switching [mw [dict get $sums switching]], leakage [mw [dict get $sums leakage]] (corner $corner, window $window, [llength $macros] macros left out)"
foreach kind {clock sequential combinational} {
    puts "idle_power: standard cells [mw [dict get $sums $kind]] mW $kind ([dict get $counts $kind] cells)"
}
puts "idle_power: standard cells [mw [dict get $sums leakage]] mW leakage"
puts "idle_power: PASS"
