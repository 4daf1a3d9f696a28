# Timing scenes of both modes

# Read the other corners
foreach corner [lrange $TIMING_CORNERS 1 end] {
    foreach lib [corner_libraries $corner] { read_liberty $lib }
}

# Make a scene of each mode and corner
foreach {mode sdc} $TIMING_MODES { set_mode $mode }
foreach {mode sdc} $TIMING_MODES {
    foreach corner $TIMING_CORNERS { define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] }
}
source $::env(PLATFORM_DIR)/setRC.tcl
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# Repair limits with the mode pins free
# scan_en and test_mode are held by case analysis in both modes, and repair leaves the nets
# they hold alone. Their trees still switch at the tester, and sign-off judges their slew.
proc repair_held_nets {} {
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
    set_mode func
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_mode shift
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis $scan_enables
    repair_design
    set_mode func
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_mode shift
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    hold_scan_enable
}

# Read the constraints of every mode
# Port budgets follow the mean clock arrival, so wires must be estimated or extracted first.
proc read_mode_constraints {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::TIMING_MODES {
        set_mode $mode
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode shift
    hold_scan_enable
}
