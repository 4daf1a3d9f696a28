# Layout and corner for a check

# Read the database or DEF
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} { error "no layout $layout" }
puts "reading $layout"
if {[file extension $layout] eq ".def"} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} { read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# Read the Liberty of one corner
# A database carries its LEF views, and a DEF was read over them, so only Liberty is read. The SRAM views follow the
# names of the slow ones given to the flow.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set platform $::env(PLATFORM_DIR)
foreach vt {LVT SLVT RVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
foreach lib $::env(ADDITIONAL_LIBS) { read_liberty [string map [list _SS.lib _$corner.lib] $lib] }

# Find how far the layout is routed
proc routing_stage {block} {
    set stage placed
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { return detailed }
        if {[llength [$net getGuides]]} { set stage global }
    }
    return $stage
}

# Give the timer wire parasitics
# Routed wires are extracted. Otherwise they are estimated from the global routes, or from
# the placement before these exist.
proc add_parasitics {block} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set stage [routing_stage $block]
    puts "wires of a $stage layout"
    switch $stage {
        detailed { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
        global { estimate_parasitics -global_routing }
        placed { estimate_parasitics -placement }
    }
}
