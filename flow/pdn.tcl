# Power grid of rrm

source flow/settings.tcl
source flow/platform.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and a mesh on M8 and M9. The M8 straps lie over the rails, so the rails
# reach the mesh through thin M5 straps and via stacks. Wide cut pitches keep the stacked
# arrays within the V6 and V8 spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_RAIL_STRAP_PITCH -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $PDN_STRAP_WIDTH -pitch $PDN_STRAP_PITCH -offset [expr {$PDN_STRAP_PITCH / 4}]
add_pdn_stripe -grid core -layer M9 -width $PDN_STRAP_WIDTH -pitch $PDN_STRAP_PITCH -offset [expr {$PDN_STRAP_PITCH / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $PDN_STACK_CUTS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAM supplies are M4 stripes. Stacks join them to every M9 strap that crosses the
# macro, since the core's M5 straps stop short of the M8 straps there.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $MACRO_PLACE_HALO
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns $PDN_STACK_CUTS

pdngen

# Check macro pins against the grid
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set supply_shapes {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m5} {
                lappend supply_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
set shorts 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set nearby [lmap shape $supply_shapes {
        lassign $shape lx ly ux uy
        if {$ux > [$outline xMin] && $lx < [$outline xMax] && $uy > [$outline yMin] && $ly < [$outline yMax]} { set shape } else continue
    }]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        foreach shape $nearby {
            lassign $shape lx ly ux uy
            if {$ux > [$pin xMin] && $lx < [$pin xMax] && $uy > [$pin yMin] && $ly < [$pin yMax]} { incr shorts }
        }
    }
}
if {$shorts} { error "pdn: $shorts supply shapes touch macro signal pins" }

# Check supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
