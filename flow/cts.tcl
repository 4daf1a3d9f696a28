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

# Find the place of a macro clock buffer
# It sits just outside the halo, on the side that the macro's pins face.
set halo [expr {round([lindex $MACRO_PLACE_HALO 1] * $dbu)}]
set buffer_height [[[ord::get_db] findMaster $CTS_MACRO_BUFFER] getHeight]
proc macro_buffer_point {iterm} {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMax] + $::halo : [[$inst getBBox] yMin] - $::halo - $::buffer_height}]
    list $x $y
}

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

# Move the clock muxes
# The aclk and reg_clk muxes go to their ports. A DFI mux goes to the middle of its slice's
# write clock buffers. Its write spine is short there, and the scan clock runs 169 um to it
# instead of 214 um to the DFI pin. The functional clock pays for the longer way out of the
# pads that balance it against aclk anyway.
dict for {port mux} $muxes {
    set writes [lmap entry $macro_clock_pins {
        lassign $entry iterm tree
        if {$tree ne $port || [[$iterm getMTerm] getName] ne "wclk"} continue
        macro_buffer_point $iterm
    }]
    if {[llength $writes]} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $writes { lindex $point 0 }]] / [llength $writes]}]
        set y [lindex $writes 0 1]
    } else {
        set pin [[$block findBTerm $port] getBBox]
        set x [$pin xMin]
        set y [$pin yMin]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
    $mux setLocation $x $y
    puts "cts: $port mux [$mux getName] moved to [format {%.2f %.2f} {*}[microns $x $y]]"
}

# Take the LVT twin of each mux
# Synthesis leaves the muxes RVT, which took 52 to 60 ps at SS in both modes (run 13). The
# LVT twin takes 44 to 47 ps.
dict for {port mux} $muxes {
    set twin [regsub {_ASAP7_75t_(R|SL)$} [[$mux getMaster] getName] _ASAP7_75t_L]
    $mux swapMaster [[ord::get_db] findMaster $twin]
}

# Buffer the functional clock ports
# A port must meet one buffer at its pin, not the two functional pins of its mux.
dict for {port mux} $muxes {
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $CTS_PORT_BUFFER \
        -location [microns $x $y] -buffer_name clkbuf_port
}
detailed_placement

# Size each clock gate to its load
# A gate drives its flops with no buffer below it, so it is the leaf buffer of its cluster. The
# wires of ideal clock nets are not estimated, so the clocks are propagated first.
set_wire_rc -clock -layer M5
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sizes [dict create]
set heaviest {0 ""}
foreach gate [clock_gates] {
    set load [output_load [$gate findITerm GCLK]]
    foreach {cell limit} $CTS_GATE_SIZES { if {$load <= $limit} break }
    $gate swapMaster [[ord::get_db] findMaster $cell]
    dict incr sizes [regsub {_ASAP7.*} $cell {}]
    if {$load > [lindex $heaviest 0]} { set heaviest [list $load [$gate getName]] }
}
puts "cts: clock gates by size: [join [lmap {cell count} [lsort -stride 2 $sizes] { format "%s %d" $cell $count }] {, }]"
puts [format "cts: heaviest gate load %.1f fF on %s" {*}$heaviest]

# Build the functional trees
# Starting at the mux outputs keeps the builder from buffering the port wires ahead of the muxes.
# The nets behind the clock gates are left out, so no buffer stands below a gate.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap mux [dict values $muxes] { [output_net $mux] getName }] \
    -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS {*}$CTS_TOOL_ARGS
estimate_parasitics -placement

# Make a placed clock buffer
proc clock_buffer {name master x y input output} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Split a clock buffer's loads in two along their longer spread
# A copy of the buffer on the same input net takes the far half of the loads.
proc split_buffer {buffer} {
    set net [output_net $buffer]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set xs [lmap iterm $loads { [[$iterm getInst] getBBox] xCenter }]
    set ys [lmap iterm $loads { [[$iterm getInst] getBBox] yCenter }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lmap iterm $loads x $xs y $ys { list $x $y $iterm }]]
    set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $far { lindex $entry 0 }]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $far { lindex $entry 1 }]] / double([llength $far]))}]
    set name [$buffer getName]_split
    set output [odb::dbNet_create [ord::get_db_block] clknet_$name]
    clock_buffer $name [[$buffer getMaster] getName] $x $y [[$buffer findITerm A] getNet] $output
    foreach entry $far {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $output
    }
}

# Balance the gated flops against the ungated registers of each tree
# The builder hangs the gates on its upper levels and balances them coarsely. Where several
# gates on one clock buffer come late, the buffer is split, since moving them up one by one
# loaded the net above them until the gates below it came late in turn. A lone late gate moves
# up to the net that feeds its driver, and at the top of the tree takes the next larger size.
# A gate whose flops come early is padded at its clock pin. Each change loads the nets above
# other gates, so the gates are passed over again.
proc gate_error {gate target} { expr {[mean_arrival [pin_names [gated_pins $gate]]] - $target} }

set gate_cells [dict keys $CTS_GATE_SIZES]
dict for {tree mux} $muxes {
    lassign [tree_walk [output_net $mux]] cells pins
    set gates [lmap cell $cells { if {![is_clock_gate $cell]} continue; set cell }]
    if {![llength $gates]} continue
    set gated [dict create]
    foreach gate $gates { foreach pin [pin_names [gated_pins $gate]] { dict set gated $pin 1 } }
    set target [mean_arrival [lmap pin $pins { if {[dict exists $gated $pin] || ![string match */CLK $pin]} continue; set pin }]]
    set split 0
    set moved 0
    set resized 0
    set padded 0
    for {set pass 1} {$pass <= $CTS_GATE_PASSES} {incr pass} {
        set errors [dict create]
        foreach gate $gates { dict set errors [$gate getName] [gate_error $gate $target] }
        set off [lmap gate $gates { if {abs([dict get $errors [$gate getName]]) <= $CTS_GATE_TOLERANCE} continue; set gate }]
        puts "cts: $tree pass $pass, [llength $off] of [llength $gates] gates off by more than $CTS_GATE_TOLERANCE ps"
        if {![llength $off]} break

        # Split the buffers under several late gates
        set late_under [dict create]
        foreach gate $off {
            set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
            if {[dict get $errors [$gate getName]] > 0 && [string match BUF* [[$driver getMaster] getName]]} {
                dict lappend late_under [$driver getName] $gate
            }
        }
        set waiting [dict create]
        dict for {name late} $late_under {
            if {[llength $late] < $CTS_GATE_SPLIT} continue
            split_buffer [[ord::get_db_block] findInst $name]
            foreach gate $late { dict set waiting [$gate getName] 1 }
            incr split
        }
        estimate_parasitics -placement

        # Move up or pad the other gates, and those behind split buffers once they are measured again
        foreach gate $off {
            set clock_pin [$gate findITerm CLK]
            while {![dict exists $waiting [$gate getName]] && [gate_error $gate $target] > $CTS_GATE_TOLERANCE} {
                set net [$clock_pin getNet]
                set driver [[$net getFirstOutput] getInst]
                set larger [lindex $gate_cells [expr {[lsearch $gate_cells [[$gate getMaster] getName]] + 1}]]
                if {[string match BUF* [[$driver getMaster] getName]]} {
                    $clock_pin disconnect
                    $clock_pin connect [[$driver findITerm A] getNet]
                    if {![llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]} {
                        odb::dbInst_destroy $driver
                        odb::dbNet_destroy $net
                    }
                    incr moved
                } elseif {![string match BUF* [[$driver getMaster] getName]] && $larger ne ""} {
                    $gate swapMaster [[ord::get_db] findMaster $larger]
                    incr resized
                } else {
                    break
                }
                estimate_parasitics -placement
            }
            if {[gate_error $gate $target] < -$CTS_GATE_TOLERANCE} {
                incr padded [pad_to [list -load_pins [pin_names [list $clock_pin]]] [microns {*}[$gate getLocation]] \
                                 [list mean_arrival [pin_names [gated_pins $gate]]] $target]
            }
        }
    }
    set errors [lmap gate $gates { gate_error $gate $target }]
    puts [format "cts: %s gates balanced to %.1f ps, %d buffers split, %d moves up, %d larger gates, %d pads, gated means\
                  %.1f to %.1f ps off" $tree $target $split $moved $resized $padded [tcl::mathfunc::min {*}$errors] \
              [tcl::mathfunc::max {*}$errors]]
}

# Find the nearest leaf buffer
proc nearest_leaf {net x y} {
    set best ""
    set distance inf
    foreach inst [lindex [tree_walk $net] 0] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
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
set write_clocks [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm tree
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [macro_buffer_point $iterm] x y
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

# Hang the slice write clocks on the DFI trees
# A spine buffer on the mux output drives one buffer beside each macro.
set groups [crossing_groups]
set targets [dict map {tree group} $groups { mean_arrival [lindex $group 1] }]
set spines [dict create]
dict for {tree pins} $write_clocks {
    set mux [dict get $muxes $tree]
    set spine [odb::dbNet_create $block clknet_spine_$tree]
    clock_buffer clkbuf_spine_$tree $CTS_SPINE_BUFFER {*}[$mux getLocation] [output_net $mux] $spine
    set buffers [lmap pin $pins {
        lassign $pin pin_name name branch x y
        list $pin_name [clock_buffer clkbuf_macro_$name $CTS_MACRO_BUFFER $x $y $spine $branch]
    }]
    dict set spines $tree $buffers
}

# Measure the lead of the write clocks over their tree's crossing registers
proc write_lead {own pins} {
    expr {[mean_arrival $own] - [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]]}
}

# Hold the DFI trees behind their spines
# Pads between the mux and the tree root give the write clocks their lead. They are the only
# pads behind a DFI mux, so scan_clk passes no more of them than this. They stand at the mux
# and drive the wire to the root, which cost the mux about 18 ps at SS.
dict for {tree buffers} $spines {
    set own [lindex [dict get $groups $tree] 0]
    set mux [dict get $muxes $tree]
    set root_buffer [tree_root $mux]
    set pin_names [lmap entry $buffers { lindex $entry 0 }]
    set pads [pad_to [list -load_pins [list [$root_buffer getName]/A]] [microns {*}[$mux getLocation]] \
                  [list write_lead $own $pin_names] $CTS_WRITE_TAP]
    puts [format "cts: %s write clocks lead by %.1f ps behind %d pads" $tree [write_lead $own $pin_names] $pads]
}

# Pad the DFI and register trees towards aclk
# The pads go between the port buffer and the mux, where only the functional clock passes.
# Run 13 had 130 to 150 ps of them behind the muxes, and the scan clock paid for them on top
# of its own way from the pin.
dict for {tree group} $groups {
    lassign $group own aclk_pins
    set mux [dict get $muxes $tree]
    set pads [pad_to [list -load_pins [pin_names [mux_inputs $mux $tree]]] [microns {*}[$mux getLocation]] \
                  [list mean_arrival $own] [dict get $targets $tree]]
    puts [format "cts: %s padded to %.1f ps at %d crossing registers, aclk %.1f ps at %d, %d pads ahead of the mux" \
              $tree [mean_arrival $own] [llength $own] [dict get $targets $tree] [llength $aclk_pins] $pads]
}

# Pad the write clocks to their lead
# Each write clock leads the capture registers by CTS_WRITE_TAP, so that the write inputs meet
# the macro's hold without delay cells.
dict for {tree buffers} $spines {
    set target [expr {[mean_arrival [lindex [dict get $groups $tree] 0]] - $CTS_WRITE_TAP}]
    foreach entry $buffers {
        lassign $entry pin_name buffer
        set pads [pad_to [list -load_pins [list [$buffer getName]/A]] [microns {*}[$buffer getLocation]] \
                      [list clock_arrival $pin_name] $target]
        puts [format "cts: %s arrival %.1f ps for %.1f ps, %d pads" $pin_name [clock_arrival $pin_name] $target $pads]
    }
}

# Lay a chain of clock buffers
proc buffer_chain {name input from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set stages [expr {int(ceil(double($length) / ($::CTS_SCAN_SPACING * $::dbu)))}]
    # A mux within a few microns of the pin takes one buffer, which saved 17 ps on aclk.
    if {$length < $::CTS_SCAN_SPACING * $::dbu / 10} { set stages 0 }
    set net $input
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$stages ? $length * $stage / $stages : 0}]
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
    set scan_inputs [mux_inputs $mux scan_clk]
    set branch [buffer_chain scan_$tree $scan_net $scan_start [$mux getLocation]]
    foreach iterm $scan_inputs {
        $iterm disconnect
        $iterm connect $branch
    }
}
set_mode shift
read_sdc [dict get $TIMING_MODES shift]
hold_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set own_groups [dict create aclk [lsort -unique [concat {*}[lmap group [dict values $groups] { lindex $group 1 }]]]]
dict for {tree group} $groups { dict set own_groups $tree [lindex $group 0] }
set latest [tcl::mathfunc::max {*}[lmap pins [dict values $own_groups] { mean_arrival $pins }]]
dict for {tree pins} $own_groups {
    set mux [dict get $muxes $tree]
    set scan_inputs [pin_names [mux_inputs $mux scan_clk]]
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
