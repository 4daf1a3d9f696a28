# Counter freeze ECO of rrm

source flow/settings.tcl
source $::env(TOOL_HOOKS)
source flow/platform.tcl
source flow/clock_trees.tcl
source flow/reports.tcl
read_db $::env(ECO_START)/6_final.odb
source flow/scenes.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Netlist queries
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco_freeze: no cell $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco_freeze: [$inst getName]/$pin is not connected" }
    return $net
}

proc is_register {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }

# Input pins on a net, apart from scan inputs
proc functional_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set iterm
    }
}

proc is_port_buffer {cell} {
    if {![string match BUF* [[$cell getMaster] getName]]} { return 0 }
    set input [[$cell findITerm A] getNet]
    expr {$input ne "NULL" && [llength [$input getBTerms]]}
}

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    expr {$iterm eq "NULL" ? "" : [$iterm getInst]}
}

# Find the cells that feed one register alone
# The walk goes back from the D pin through every cell whose output feeds nothing else, and
# stops at registers, ports and shared nets.
proc own_cone {register} {
    set cone {}
    set pending [list [pin_net $register D]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set cell [driver_of $net]
        if {$cell eq "" || [is_register $cell] || [llength [$net getBTerms]] || [llength [functional_loads $net]] != 1} continue
        if {$cell in $cone || [is_port_buffer $cell]} continue
        lappend cone $cell
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    return $cone
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco_freeze: net $name exists" }
    return $net
}

# Make a cell beside another and count it
proc new_cell {master name near} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco_freeze: cannot make $name of $master" }
    $cell setLocation {*}$near
    $cell setPlacementStatus PLACED
    lappend ::new_cells $cell
    return $cell
}

proc centre {cells} {
    set x 0; set y 0
    foreach cell $cells {
        lassign [$cell getLocation] cx cy
        incr x $cx; incr y $cy
    }
    list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

# The net of a register's true output
# The scan flops have QN alone, so the true output is an inverter on QN. One is made if the
# register has none yet.
proc true_output {register} {
    set qn [pin_net $register QN]
    foreach iterm [functional_loads $qn] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { return [output_net [$iterm getInst]] }
    }
    set inverter [new_cell INVx1_ASAP7_75t_R eco_freeze_true_[incr ::serial] [$register getLocation]]
    [$inverter findITerm A] connect $qn
    set net [new_net eco_freeze_net_$::serial]
    [$inverter findITerm Y] connect $net
    return $net
}

# Map a net of one bit's cone onto the other bit
# A net from a register of the map, directly or through one inverter, becomes the same net of
# the mapped register. A net from an input buffer of a port in the map becomes that of the
# mapped port. Every other net is shared and stays.
proc mapped_net {net registers ports} {
    set cell [driver_of $net]
    if {$cell eq ""} { return $net }
    set name [$cell getName]
    if {[dict exists $registers $name]} { return [pin_net [instance [dict get $registers $name]] QN] }
    if {[string match INV* [[$cell getMaster] getName]]} {
        set source [driver_of [pin_net $cell A]]
        if {$source ne "" && [dict exists $registers [$source getName]]} {
            return [true_output [instance [dict get $registers [$source getName]]]]
        }
    }
    if {[string match BUF* [[$cell getMaster] getName]]} {
        set input [pin_net $cell A]
        foreach bterm [$input getBTerms] {
            if {[dict exists $ports [$bterm getName]]} {
                set port [[ord::get_db_block] findBTerm [dict get $ports [$bterm getName]]]
                foreach iterm [[$port getNet] getITerms] {
                    set buffer [$iterm getInst]
                    if {![string match BUF* [[$buffer getMaster] getName]]} continue
                    if {[output_net $buffer] eq "NULL"} { [$buffer findITerm Y] connect [new_net eco_freeze_net_[incr ::serial]] }
                    return [output_net $buffer]
                }
                error "eco_freeze: port [dict get $ports [$bterm getName]] has no input buffer"
            }
        }
    }
    return $net
}

# Give a register the next-state logic of another bit
# The cells that feed the model register alone are copied beside the target, with the nets of
# the map swapped, and the copy drives the target's D pin. Buffers in that cone are hold pads
# of the model's own paths and are left out. The target's old cone is returned for removal.
proc copy_cone {model target registers ports} {
    set old [expr {[[$target findITerm D] getNet] eq "NULL" ? {} : [own_cone $target]}]
    set cone [own_cone $model]
    set copies [dict create]
    set nets [dict create]
    foreach cell $cone {
        if {[string match BUF* [[$cell getMaster] getName]]} continue
        dict set copies $cell [new_cell [[$cell getMaster] getName] eco_freeze_[incr ::serial] [$target getLocation]]
        dict set nets [output_net $cell] [new_net eco_freeze_net_$::serial]
    }

    # Resolve a net of the model's cone, through its left-out buffers
    set resolve {{net nets cone registers ports} {
        while {![dict exists $nets $net]} {
            set cell [driver_of $net]
            if {$cell eq "" || $cell ni $cone || ![string match BUF* [[$cell getMaster] getName]]} break
            set net [pin_net $cell A]
        }
        if {[dict exists $nets $net]} { return [dict get $nets $net] }
        return [mapped_net $net $registers $ports]
    }}
    dict for {cell copy} $copies {
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                [$copy findITerm $pin] connect [dict get $nets [$iterm getNet]]
            } else {
                [$copy findITerm $pin] connect [apply $resolve [$iterm getNet] $nets $cone $registers $ports]
            }
        }
    }
    set d [$target findITerm D]
    set source [apply $resolve [pin_net $model D] $nets $cone $registers $ports]
    $d disconnect
    $d connect $source
    return $old
}

# Make a register beside its sibling
# It takes the sibling's clock leaf and scan enable nets, and joins the scan chain right after
# the register given as its predecessor.
proc sibling_register {sibling name predecessor} {
    set register [new_cell [[$sibling getMaster] getName] $name [$sibling getLocation]]
    [$register findITerm CLK] connect [pin_net $sibling CLK]
    [$register findITerm SE] connect [pin_net $sibling SE]
    set qn [new_net eco_freeze_net_[incr ::serial]]
    [$register findITerm QN] connect $qn
    set previous_qn [pin_net $predecessor QN]
    set next [lmap iterm [$previous_qn getITerms] { if {[[$iterm getMTerm] getName] eq "SI"} { set iterm } else continue }]
    if {[llength $next] != 1} { error "eco_freeze: [$predecessor getName] feeds [llength $next] scan inputs, expected one" }
    set next [lindex $next 0]
    $next disconnect
    $next connect $qn
    [$register findITerm SI] connect $previous_qn
    dict set ::chain_after [$predecessor getName] [$register getName]
    return $register
}

set new_cells {}
set chain_after [dict create]
set serial 0

# Take the fill out
# The fill of release 1.0 goes back where no new cell stands, under its own name.
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $FILL_CELLS} continue
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
puts "eco_freeze: [llength $fill] fill cells taken out"

# Collect the cones to replace before any edit
# csr_rdata[2] takes the next state of csr_rdata[1], which reads IDENT bit 1 and CONTROL bit 1;
# csr_rdata[9] that of bit 8, the old IDENT version bit; csr_rdata[8] that of bit 10, which
# reads 0 locally.
set rdata {u_csr.csr_rdata\[%d\]$_DFFE_PP_}
set answer {u_csr.u_answer_data_sync.stage2\[%d\]$_DFF_P_}
set control {u_csr.control\[%d\]$_DFFE_PP_}
set stage1 {u_csr.u_control_sync.stage1\[%d\]$_DFF_P_}
set stage2 {u_csr.u_control_sync.stage2\[%d\]$_DFF_P_}

# Add the freeze bit and its synchroniser
# The synchroniser's first stage follows the second stage of bit 1 in its chain and is followed
# by its own second stage, so the chain never ends on it.
global_route -start_incremental
set control1 [instance [format $control 1]]
set control2 [sibling_register $control1 [format $control 2] $control1]
set removed [copy_cone $control1 $control2 [dict create [format $control 1] [format $control 2]] {csr_wdata[1] csr_wdata[2]}]
set sync1 [sibling_register [instance [format $stage1 1]] [format $stage1 2] [instance [format $stage2 1]]]
set sync2 [sibling_register [instance [format $stage2 1]] [format $stage2 2] $sync1]
lappend removed {*}[copy_cone [instance [format $stage1 1]] $sync1 \
    [dict create [format $control 1] [format $control 2]] {}]
lappend removed {*}[copy_cone [instance [format $stage2 1]] $sync2 \
    [dict create [format $stage1 1] [format $stage1 2]] {}]

# Give the read word its new bits
foreach {target model} {2 1 9 8 8 10} {
    set registers [dict create [format $rdata $model] [format $rdata $target] [format $answer $model] [format $answer $target]]
    if {$target == 2} { dict set registers [format $control 1] [format $control 2] }
    lappend removed {*}[copy_cone [instance [format $rdata $model]] [instance [format $rdata $target]] $registers {}]
}

# Gate each counter's event with the freeze
# The gate goes where the event fans out to its counter, past any buffers and inverters from
# the event register, and takes over every load there.
set frozen_low [pin_net $sync2 QN]
set frozen ""
for {set bit 0} {$bit < 6} {incr bit} {
    set event [lindex [lmap inst [$block getInsts] {
        if {![string match [format {u_csr.events\\\[%d\\\]*} $bit] [$inst getName]]} continue; set inst
    }] 0]
    if {$event eq ""} { error "eco_freeze: no event register $bit" }
    set net [pin_net $event QN]
    set active_low 1
    while {[llength [functional_loads $net]] == 1 && ![llength [$net getBTerms]]} {
        set cell [[lindex [functional_loads $net] 0] getInst]
        if {![is_repeater $cell]} break
        set net [output_net $cell]
        if {[string match INV* [[$cell getMaster] getName]]} { set active_low [expr {!$active_low}] }
    }
    set loads [functional_loads $net]
    set place [centre [lmap iterm $loads { $iterm getInst }]]
    set size [expr {[llength $loads] > 4 ? 4 : 2}]
    if {$active_low} {
        if {$frozen eq ""} {
            set inverter [new_cell INVx1_ASAP7_75t_R eco_freeze_[incr serial] [$sync2 getLocation]]
            [$inverter findITerm A] connect $frozen_low
            set frozen [new_net eco_freeze_net_$serial]
            [$inverter findITerm Y] connect $frozen
        }
        set gate [new_cell OR2x${size}_ASAP7_75t_R eco_freeze_[incr serial] $place]
        [$gate findITerm B] connect $frozen
    } else {
        set gate [new_cell AND2x${size}_ASAP7_75t_R eco_freeze_[incr serial] $place]
        [$gate findITerm B] connect $frozen_low
    }
    set gated [new_net eco_freeze_net_$serial]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }
    [$gate findITerm A] connect $net
    [$gate findITerm Y] connect $gated
    puts [format "eco_freeze: event %d gated at %s, %d loads" $bit [$net getName] [llength $loads]]
}

# Remove the cones that feed nothing now
set removed_names {}
set changed_nets [dict create]
set dropped 1
while {$dropped} {
    set dropped 0
    set kept {}
    foreach cell $removed {
        set out [output_net $cell]
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} { lappend kept $cell; continue }
        lappend removed_names [$cell getName]
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set changed_nets [[$iterm getNet] getName] 1 }
        }
        odb::dbInst_destroy $cell
        if {$out ne "NULL"} {
            dict unset changed_nets [$out getName]
            odb::dbNet_destroy $out
        }
        incr dropped
    }
    set removed $kept
}
puts "eco_freeze: [llength $new_cells] cells added, [llength $removed_names] removed: [join $removed_names { }]"

# Write the scan order
# The listing of release 1.0 gets the new registers after their predecessors.
set channel [open $::env(ECO_START)/scan_chains.txt]
set listing [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $listing {
    if {[string match #* $line]} {
        puts $channel [string map {scan_stitch.tcl "scan_stitch.tcl and flow/eco_freeze.tcl"} $line]
        continue
    }
    set words {}
    foreach word [split $line] {
        lappend words $word
        while {[dict exists $chain_after $word]} {
            set word [dict get $chain_after $word]
            lappend words $word
        }
    }
    puts $channel [join $words]
}
close $channel

# Place the new cells
# Every cell of release 1.0 is locked, so only new cells move to free sites.
proc place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
place_new_cells
estimate_parasitics -placement
read_mode_constraints
read_spef $::env(ECO_START)/6_final.spef
report_scene_slack eco_placed

# Repair hold on the new paths
# Hold repair adds buffers only, so no start cell changes.
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_ARGS
set new_cells [lmap inst [$block getInsts] { if {[dict exists $start_cells [$inst getName]]} continue; set inst }]
place_new_cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [[$inst getMaster] getName] ne [dict get $start_masters $name]} {
        error "eco_freeze: repair resized $name"
    }
}
puts "eco_freeze: [llength $new_cells] new cells after hold repair"
report_scene_slack eco_repaired

# Route the nets whose pins changed
set touched $changed_nets
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_freeze: [dict size $touched] nets routed again"
global_route -end_incremental
route_and_time eco_freeze 6_5_eco

# Put the fill of release 1.0 back where it is free
set taken {}
foreach cell $new_cells {
    set box [$cell getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach item $fill {
    lassign $item name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set free 1
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { set free 0; break }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
global_connect
puts "eco_freeze: [expr {[llength $fill] - $restored}] fill cells gave way, $restored put back"

# List what changed
set channel [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $channel "# Generated by flow/eco_freeze.tcl: cells added and removed, fill taken out, nets routed again"
foreach cell $new_cells {
    set box [$cell getBBox]
    puts $channel [list added [$cell getName] [[$cell getMaster] getName] {*}[microns [$box xMin] [$box yMin]] \
                       {*}[microns [$box xMax] [$box yMax]]]
}
foreach name $removed_names { puts $channel [list removed $name [dict get $start_masters $name]] }
foreach item $fill {
    lassign $item name master
    if {[$block findInst $name] eq "NULL"} { puts $channel [list fill $name $master] }
}
foreach name [lsort [dict keys $touched]] { puts $channel [list rerouted $name] }
close $channel

write_db $::env(RESULTS_DIR)/6_5_eco.odb
write_def $::env(RESULTS_DIR)/6_5_eco.def
