# Floorplan of rrm

source flow/settings.tcl
source flow/platform.tcl

read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design rrm
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Sort macros into rows
set south {}
set north {}
set context {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^u_slice0[./]u_bank([0-3])$} $name -> bank]} {
        lappend south [list $bank $inst]
    } elseif {[regexp {^u_slice1[./]u_bank([0-3])$} $name -> bank]} {
        lappend north [list $bank $inst]
    } elseif {[regexp {^u_context_store[./]u_ram$} $name]} {
        set context [list 4 $inst]
    } else {
        error "floorplan: macro $name belongs to no row"
    }
}
if {[llength $south] != 4 || [llength $north] != 4 || $context eq ""} {
    error "floorplan: expected four banks in each slice and one context store"
}
lappend north $context

# Take the fixed outline
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set core_width [expr {$DIE_WIDTH - 2 * $CORE_MARGIN}]
set core_height [expr {$DIE_HEIGHT - 2 * $CORE_MARGIN}]
puts "floorplan: cells [format %.1f $cell_area] um2, [llength $macros] macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die $DIE_WIDTH x $DIE_HEIGHT um,\
      [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]% used"

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $DIE_WIDTH $DIE_HEIGHT] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place macros
# Slice 0 runs along the south edge, mirrored so that its pin edge faces north. Slice 1 and
# then the context store run along the north edge with their pin edges facing south. The rows
# start at the west core edge and sit flush with the south and north core edges, so no short
# row is left beside a macro. Each x is on the site grid and puts the macro's M5 pins on M5
# tracks.
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_step
set halo_x [expr {round([lindex $MACRO_PLACE_HALO 0] * $dbu)}]
set halo_y [expr {round([lindex $MACRO_PLACE_HALO 1] * $dbu)}]

proc aligned_x {x core_lx site_dbu track_origin track_step} {
    set x [expr {$core_lx + int(ceil(double($x - $core_lx) / $site_dbu)) * $site_dbu}]
    while {($x - $track_origin) % $track_step} { incr x $site_dbu }
    return $x
}

set macro_rows [dict create]
foreach {row orientation} {south MX north R0} {
    set x $core_lx
    foreach entry [lsort -integer -index 0 [set $row]] {
        set inst [lindex $entry 1]
        set master [$inst getMaster]
        set x [aligned_x $x $core_lx $site_dbu $track_origin $track_step]
        set y [expr {$row eq "south" ? $core_ly : $core_uy - $row_dbu * int(ceil(double([$master getHeight]) / $row_dbu))}]
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
        dict set macro_rows $row end [expr {double([$box xMax] + $halo_x) / $dbu}]
        dict set macro_rows $row depth [expr {double([$box yMax] - [$box yMin] + $halo_y) / $dbu}]
        set x [expr {[$box xMax] + 2 * $halo_x}]
    }
}

# Cut rows and place taps
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x [lindex $MACRO_PLACE_HALO 0] -halo_width_y [lindex $MACRO_PLACE_HALO 1]

# Place pins
# Each group is spread evenly over its stretch of edge, alternating between the two layers
# of that direction.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    lsort -unique -dictionary $names
}

proc place_edge_pins {names edge from to layers} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            left   { set location [list 0 $position] }
            right  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
            bottom { set location [list $position 0] }
            top    { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
    puts "floorplan: [llength $names] pins on the $edge edge from [format %.2f $from] to [format %.2f $to] um"
}

# Place channel pins on the west edge
# Pins stay clear of the macro rows, whose blockage covers M4.
set west_low [expr {double($core_ly) / $dbu + [dict get $macro_rows south depth]}]
set west_high [expr {double($core_uy) / $dbu - [dict get $macro_rows north depth]}]
set west_middle [expr {($west_low + $west_high) / 2}]
foreach {channel from to} [list 0 $west_low $west_middle 1 $west_middle $west_high] {
    set data [port_names ch${channel}_data*]
    set half [expr {[llength $data] / 2}]
    set control [port_names [list ch${channel}_valid ch${channel}_ctx* ch${channel}_chunk* ch${channel}_slot* \
        ch${channel}_beat ch${channel}_error ch${channel}_epoch ch${channel}_drained dfi_clk$channel dfi_rst${channel}_n]]
    set names [concat [lrange $data 0 [expr {$half - 1}]] $control [lrange $data $half end]]
    place_edge_pins $names left $from $to $IO_PLACER_H
}

# Place descriptor and register pins on the north edge
# The descriptor pins lie over the context store, and the register port east of it.
set context_box [[lindex $context 1] getBBox]
set desc_from [expr {double([$context_box xMin]) / $dbu}]
set desc_to [expr {double([$context_box xMax]) / $dbu}]
place_edge_pins [port_names {desc_*}] top $desc_from $desc_to $IO_PLACER_V
place_edge_pins [port_names {csr_* reg_clk reg_rst_n}] top $desc_to [expr {double($core_ux) / $dbu}] $IO_PLACER_V

# Place AXI pins on the east edge
place_edge_pins [port_names {axi_*}] right [expr {double($core_ly) / $dbu}] [expr {double($core_uy) / $dbu}] $IO_PLACER_H

# Place clock, reset and test pins on the south edge east of slice 0
set south_from [expr {[dict get $macro_rows south end] + 2}]
place_edge_pins [port_names {aclk aresetn scan_clk scan_en test_mode scan_in* scan_out*}] bottom \
    $south_from [expr {double($core_ux) / $dbu}] $IO_PLACER_V

# Check that every pin is placed
set unplaced [llength [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { set bterm } else continue }]]
if {$unplaced} { error "floorplan: $unplaced pins left unplaced" }
report_design_area

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
