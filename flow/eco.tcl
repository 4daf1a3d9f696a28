# Clock balance and hold ECO of rrm

source flow/settings.tcl
source $::env(TOOL_HOOKS)
source flow/platform.tcl
source flow/clock_trees.tcl
source flow/reports.tcl
read_db $::env(RESULTS_DIR)/6_4_route.odb
source flow/scenes.tcl
set block [ord::get_db_block]
set muxes [clock_muxes]

# Measure the trees on the extracted wires
read_spef $::env(RESULTS_DIR)/6_4_route.spef
read_mode_constraints
set_mode func
set groups [crossing_groups]
set own_groups [dict create aclk [lsort -unique [concat {*}[lmap group [dict values $groups] { lindex $group 1 }]]]]
dict for {tree group} $groups { dict set own_groups $tree [lindex $group 0] }
set routed [dict map {tree pins} $own_groups { mean_arrival $pins $ECO_SHIFT_SCENE }]
set latest [tcl::mathfunc::max {*}[dict values $routed]]

# Measure the functional lead of each tree over aclk at their crossings
set functional_leads [dict map {tree group} $groups {
    lassign $group own aclk_pins
    expr {[mean_arrival $aclk_pins $ECO_FUNC_SCENE] - [mean_arrival $own $ECO_FUNC_SCENE]}
}]

# Measure the lead of each slice write clock
set write_leads [dict create]
foreach tree {dfi_clk0 dfi_clk1} {
    set sinks [clock_sinks [output_net [dict get $muxes $tree]]]
    set registers [mean_arrival [lsearch -all -inline -glob $sinks */CLK] $ECO_FUNC_SCENE]
    foreach pin [lsearch -all -inline -glob $sinks */wclk] {
        dict set write_leads $pin [expr {$registers - [clock_arrival $pin $ECO_FUNC_SCENE]}]
    }
}

# Pad the early scan clock branches
# Routed scan branches came out up to 20 ps off their estimates. Pads are sized on estimates,
# for the lead that extraction shows.
global_route -start_incremental
set fixed [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] ne "PLACED"} continue; set inst }]
foreach inst $fixed { $inst setPlacementStatus LOCKED }
estimate_parasitics -placement
set ::clock_pads {}
dict for {tree pins} $own_groups {
    set lead [expr {$latest - [dict get $routed $tree]}]
    if {$lead < $ECO_CLOCK_LEAD} continue
    set mux [dict get $muxes $tree]
    set scan_inputs [pin_names [mux_inputs $mux scan_clk]]
    set measure [list mean_arrival $pins $ECO_SHIFT_SCENE]
    set pads [pad_to [list -load_pins $scan_inputs] [microns {*}[$mux getLocation]] $measure [expr {[{*}$measure] + $lead}]]
    puts [format "eco: %s led by %.1f ps in shift mode, %d pads" $tree $lead $pads]
}

# Pad the early functional trees
# The DFI clocks reach their muxes over 85 um of wire, which came out up to 14 ps faster than
# its estimate. The pads go ahead of the mux, where scan_clk does not pass, and move the
# write clocks with their registers.
dict for {tree lead} $functional_leads {
    if {$lead < $ECO_CLOCK_LEAD} continue
    set mux [dict get $muxes $tree]
    set measure [list mean_arrival [lindex [dict get $groups $tree] 0] $ECO_FUNC_SCENE]
    set pads [pad_to [list -load_pins [pin_names [mux_inputs $mux $tree]]] [microns {*}[$mux getLocation]] $measure \
                  [expr {[{*}$measure] + $lead}]]
    puts [format "eco: %s led aclk by %.1f ps in functional mode, %d pads" $tree $lead $pads]
}

# Pad the write clocks that lead too far
# The spines to the slice macros came out up to 30 ps faster than their estimates.
dict for {pin lead} $write_leads {
    set excess [expr {$lead - $CTS_WRITE_TAP}]
    if {$excess < $ECO_CLOCK_LEAD} continue
    lassign [split $pin /] macro terminal
    set buffer [[[[[$block findInst $macro] findITerm $terminal] getNet] getFirstOutput] getInst]
    set measure [list clock_arrival $pin $ECO_FUNC_SCENE]
    set pads [pad_to [list -load_pins [list [$buffer getName]/A]] [microns {*}[$buffer getLocation]] $measure \
                  [expr {[{*}$measure] + $excess}]]
    puts [format "eco: %s leads its registers by %.1f ps, %d pads" $pin $lead $pads]
}

# Repair hold on the extracted wires
# The repairs before routing mend only the ends under the margin, so extraction leaves a few
# under it, mostly in shift mode at FF.
read_spef $::env(RESULTS_DIR)/6_4_route.spef
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_ARGS
set hold_buffers [lmap inst [$block getInsts] { if {[dict exists $before [$inst getName]]} continue; set inst }]
puts "eco: [llength $hold_buffers] hold buffers on the extracted wires"

# Place and route the pads and hold buffers
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
foreach cell [concat $::clock_pads $hold_buffers] {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} { odb::dbWire_destroy [[$iterm getNet] getWire] }
    }
}
global_route -end_incremental
route_and_time eco 6_5_eco

# Report the trees
set_mode func
report_clock_trees $groups $::env(REPORTS_DIR)/clock_trees_eco.rpt
