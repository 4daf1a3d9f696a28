# Clock trees of rrm

source flow/settings.tcl
source $::env(TOOL_HOOKS)
source flow/platform.tcl
source flow/clock_trees.tcl
read_db $::env(RESULTS_DIR)/6_dpl.odb
source flow/timing_setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set muxes [clock_muxes]

# Move the clock muxes to their ports
# Placement leaves the DFI muxes 100 um from their pins, on an unbuffered clock wire.
dict for {port mux} $muxes {
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
    $mux setLocation $x $y
    puts "cts: $port mux [$mux getName] ([[$mux getMaster] getName]) moved to [format {%.2f %.2f} {*}[microns $x $y]]"
}

# Buffer the functional clock ports
# A port must meet one buffer, not the two functional pins of its mux.
dict for {port mux} $muxes {
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $CTS_PORT_BUFFER \
        -location [microns {*}[$mux getLocation]] -buffer_name clkbuf_port
}
detailed_placement

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, apart from their registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set mux [[[$iterm getNet] getFirstOutput] getInst]
        lappend macro_clock_pins [list $iterm [lindex [dict filter $muxes value $mux] 0]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build the functional trees
# Starting at the mux outputs keeps the builder from buffering the port wires ahead of the muxes.
set_wire_rc -clock -layer M5
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap mux [dict values $muxes] { [output_net $mux] getName }] \
    -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS {*}$CTS_TOOL_ARGS
estimate_parasitics -placement

# Find the nearest leaf buffer
proc nearest_leaf {net x y} {
    set best ""
    set distance inf
    foreach inst [lindex [tree_walk $net] 0] {
        set loads [[output_net $inst] getITerms]
        if {![llength [lmap load $loads { if {[[$load getMTerm] getSigType] eq "CLOCK"} { set load } else continue }]]} continue
        lassign [$inst getLocation] bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    return $best
}

# Make a placed clock buffer
proc clock_buffer {name master x y input output} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Climb the tree until some pins are early enough
proc feed_from {buffer pins target} {
    while {1} {
        estimate_parasitics -placement
        set feed [[$buffer findITerm A] getNet]
        set driver [[$feed getFirstOutput] getInst]
        if {[tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]] <= $target} break
        if {![string match BUF* [[$driver getMaster] getName]]} break
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    }
    return $feed
}

# Find the first tree buffer behind a mux's pads
proc tree_root {mux} {
    set net [output_net $mux]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match clkbuf_spine* [[$iterm getInst] getName]]} continue
            $iterm getInst
        }]
        if {[llength $loads] != 1} { error "cts: [$net getName] behind [$mux getName] has [llength $loads] tree loads" }
        if {![string match clkpad* [[lindex $loads 0] getName]]} { return [lindex $loads 0] }
        set net [output_net [lindex $loads 0]]
    }
}

# Hang the SRAM read clocks on the aclk tree
# Each pin gets a buffer beside its macro, timed to the registers of the nearest leaf.
set halo [expr {round([lindex $MACRO_PLACE_HALO 1] * $dbu)}]
set buffer_height [[[ord::get_db] findMaster $CTS_MACRO_BUFFER] getHeight]
set write_clocks [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm tree
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMax] + $halo : [[$inst getBBox] yMin] - $halo - $buffer_height}]
    set name [regsub -all {[^A-Za-z0-9]} $pin_name _]
    set branch [odb::dbNet_create $block clknet_macro_$name]
    $iterm connect $branch
    if {[[$iterm getMTerm] getName] eq "wclk"} {
        dict lappend write_clocks $tree [list $pin_name $name $branch $x $y]
        continue
    }
    set leaf [nearest_leaf [output_net [dict get $muxes $tree]] $x $y]
    set target [mean_arrival [clock_sinks [output_net $leaf]]]
    set buffer [clock_buffer clkbuf_macro_$name $CTS_MACRO_BUFFER $x $y [[$leaf findITerm A] getNet] $branch]
    set feed [feed_from $buffer [list $pin_name] $target]
    set pads [pad_to [list -load_pins [list [$buffer getName]/A]] [microns $x $y] [list clock_arrival $pin_name] $target]
    puts [format "cts: %s fed from %s, arrival %.1f ps for %.1f ps, %d pads" $pin_name [$feed getName] \
              [clock_arrival $pin_name] $target $pads]
}

# Pad the DFI and register trees towards aclk
# Pads sit right behind each mux, so scan_clk passes them too. This pass stops one pad short
# of the aclk mean at the tree's crossings.
set groups [crossing_groups]
set targets [dict create]
dict for {tree group} $groups {
    lassign $group own aclk_pins
    dict set targets $tree [mean_arrival $aclk_pins]
    set mux [dict get $muxes $tree]
    pad_to [list -net [[output_net $mux] getName]] [microns {*}[$mux getLocation]] [list mean_arrival $own] \
        [expr {[dict get $targets $tree] - $CTS_PAD_STEP}]
}

# Hang the slice write clocks on the DFI trees
# Each write clock leads the capture registers by CTS_WRITE_TAP, so that the write inputs meet
# the macro's hold without delay cells. A spine buffer fed among the pads drives one padded
# buffer beside each macro.
dict for {tree pins} $write_clocks {
    set mux [dict get $muxes $tree]
    set target [expr {[dict get $targets $tree] - $CTS_WRITE_TAP}]
    set spine [odb::dbNet_create $block clknet_spine_$tree]
    set root_buffer [tree_root $mux]
    set spine_buffer [clock_buffer clkbuf_spine_$tree $CTS_SPINE_BUFFER {*}[$mux getLocation] [[$root_buffer findITerm A] getNet] $spine]
    set buffers [lmap pin $pins {
        lassign $pin pin_name name branch x y
        clock_buffer clkbuf_macro_$name $CTS_MACRO_BUFFER $x $y $spine $branch
    }]
    set pin_names [lmap pin $pins { lindex $pin 0 }]
    set feed [feed_from $spine_buffer $pin_names $target]
    foreach pin_name $pin_names buffer $buffers {
        set pads [pad_to [list -load_pins [list [$buffer getName]/A]] [microns {*}[$buffer getLocation]] \
                      [list clock_arrival $pin_name] $target]
        puts [format "cts: %s fed from %s, arrival %.1f ps for %.1f ps, %d pads" $pin_name [$feed getName] \
                  [clock_arrival $pin_name] $target $pads]
    }
}

# Pad the trees the last steps
# These pads sit behind the spine's feed, so the write clocks keep their lead.
dict for {tree group} $groups {
    lassign $group own aclk_pins
    set root_buffer [tree_root [dict get $muxes $tree]]
    set pads [pad_to [list -load_pins [list [$root_buffer getName]/A]] [microns {*}[$root_buffer getLocation]] \
                  [list mean_arrival $own] [dict get $targets $tree]]
    puts [format "cts: %s padded to %.1f ps at %d crossing registers, aclk %.1f ps at %d, %d pads in the last pass" \
              $tree [mean_arrival $own] [llength $own] [dict get $targets $tree] [llength $aclk_pins] $pads]
}

# Lay a chain of clock buffers
proc buffer_chain {name input from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set stages [expr {max(1, int(ceil(double($length) / ($::CTS_SCAN_SPACING * $::dbu))))}]
    set net $input
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= abs($y1 - $y0)} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}] $y1]
        }
        set output [odb::dbNet_create [ord::get_db_block] clknet_${name}_$stage]
        clock_buffer clkbuf_${name}_$stage $::CTS_SCAN_BUFFER {*}$point $net $output
        set net $output
    }
    return $net
}

# Lay the scan clock branches
# The tree builder routed these through the middle of the die and resized the cells behind the
# muxes. They are laid here instead, one for each mux, and padded until the trees meet at their
# crossings in shift mode.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_pin [[$block findBTerm scan_clk] getBBox]
set scan_start [list [expr {min(max([$scan_pin xMin], [$core xMin]), [$core xMax])}] \
                     [expr {min(max([$scan_pin yMin], [$core yMin]), [$core yMax])}]]
dict for {tree mux} $muxes {
    set scan_inputs [lmap iterm [$mux getITerms] { if {[$iterm getNet] eq $scan_net} { set iterm } else continue }]
    set branch [buffer_chain scan_$tree $scan_net $scan_start [$mux getLocation]]
    foreach iterm $scan_inputs {
        $iterm disconnect
        $iterm connect $branch
    }
}
set_mode shift
read_sdc [dict get $TIMING_MODES shift]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set own_groups [dict create aclk [lsort -unique [concat {*}[lmap group [dict values $groups] { lindex $group 1 }]]]]
dict for {tree group} $groups { dict set own_groups $tree [lindex $group 0] }
set latest [tcl::mathfunc::max {*}[lmap pins [dict values $own_groups] { mean_arrival $pins }]]
dict for {tree pins} $own_groups {
    set mux [dict get $muxes $tree]
    set scan_inputs [lmap iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || ![string match clknet_scan* [[$iterm getNet] getName]]} continue
        format %s/%s [$mux getName] [[$iterm getMTerm] getName]
    }]
    set pads [pad_to [list -load_pins $scan_inputs] [microns {*}[$mux getLocation]] [list mean_arrival $pins] $latest]
    puts [format "cts: %s scan branch padded by %d cells, mean %.1f ps for %.1f ps" $tree $pads [mean_arrival $pins] $latest]
}

# Legalise
detailed_placement
check_placement -verbose

# Report both modes
read_sdc -mode func [dict get $TIMING_MODES func]
define_scene func_SS -mode func -liberty [corner_libraries SS]
define_scene shift_SS -mode shift -liberty [corner_libraries SS]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
report_cts
report_clock_trees $groups $::env(REPORTS_DIR)/clock_trees_cts.rpt

write_db $::env(RESULTS_DIR)/6_1_cts.odb
write_def $::env(RESULTS_DIR)/6_1_cts.def
