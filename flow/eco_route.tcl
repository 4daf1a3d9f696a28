# Routing of the ECO nets with every other net held

source flow/settings.tcl
source flow/platform.tcl
source flow/reports.tcl
read_def $::env(RESULTS_DIR)/eco_edit.def
set block [ord::get_db_block]

# Read the nets to route
set channel [open $::env(RESULTS_DIR)/eco_nets.txt]
set routed [dict create]
foreach line [split [string trim [read $channel]] \n] {
    if {![string match #* $line]} { dict set routed [lindex $line 0] 1 }
}
close $channel

# Hold every other net as special wiring
# The router's incremental mode on a routed database moves neighbouring wires and clock trunks,
# whatever their wire type. Special nets are never routed, and their shapes stand as obstacles.
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $walker $wire
        while {[odb::dbWireShapeItr_next $walker $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as $shapes special shapes, [dict size $routed] nets to route"

# Route the changed nets below the held layers
# M6 and above keep the wires of the start exactly. Held wiring fills some gcells past their
# capacity, which the new nets cannot mend, so global routing is let through and the detailed
# router settles them.
set_routing_layers -signal $MIN_ROUTING_LAYER-M5
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer M5 -verbose 1
check_markers eco_route $::env(REPORTS_DIR)/eco_route_drc.rpt

# Check that every changed net has its wire
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { error "eco_route: net $name has no wire" }
}
write_def $::env(RESULTS_DIR)/eco_route.def
