# Repair and detailed placement of rrm

source flow/settings.tcl
source flow/platform.tcl
source flow/clock_trees.tcl
read_db $::env(RESULTS_DIR)/5_gpl.odb
source flow/timing_setup.tcl

# Repair
# scan_en and test_mode are held by case analysis in both modes, and repair leaves such nets
# alone. The case analysis is lifted while ports and nets are buffered, so that scan_en gets
# its buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -buffer_cell $PORT_BUFFER
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Place each clock gate at the centroid of its flops
foreach gate [clock_gates] {
    set xs [lmap iterm [gated_pins $gate] { [[$iterm getInst] getBBox] xCenter }]
    set ys [lmap iterm [gated_pins $gate] { [[$iterm getInst] getBBox] yCenter }]
    set master [$gate getMaster]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
}

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check supply pins
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { error "place: $open_supplies supply pins are not connected" }

# Count cells by kind and flavour
set counts [dict create cells 0 flops 0 buffers 0 L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} { dict incr counts flops }
    if {[string match BUF* [$master getName]]} { dict incr counts buffers }
}
puts "place: [dict get $counts cells] cells, [dict get $counts flops] flops, [dict get $counts buffers] buffers"
puts "place: flavours LVT [dict get $counts L], SLVT [dict get $counts SL]\
      ([format %.1f [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]%), RVT [dict get $counts R]"
report_design_area
if {[dict get $counts SL] > 0.32 * [dict get $counts cells]} { error "place: SLVT cells make up more than 32% of the cells" }

write_db $::env(RESULTS_DIR)/6_dpl.odb
write_def $::env(RESULTS_DIR)/6_dpl.def

estimate_parasitics -placement
source flow/report_timing.tcl
