# Threshold flavour check for rrm

set limit 32.0

# Read the layout
# A DEF needs the LEF views first. A database carries its own.
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} { error "no layout $layout" }
puts "check_vt: reading $layout"
if {[file extension $layout] eq ".def"} {
    source flow/platform.tcl
    read_def $layout
} else {
    read_db $layout
}

# Count cells by flavour
# Taps, fillers and decaps hold no logic and are left out, and so are the macros.
set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        error "check_vt: [$inst getName] is a [$master getName], which has no flavour"
    }
    dict incr counts $flavour
}
if {!$cells} { error "check_vt: no standard cells in $layout" }

# Report the shares
dict for {flavour count} $counts {
    puts [format "check_vt: %-4s %6d cells %5.1f%%" [dict get {L LVT SL SLVT R RVT} $flavour] $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share >= $limit} {
    puts [format "check_vt: MISS SLVT share %.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
    puts "check_vt: FAIL"
    exit 1
}
puts [format "check_vt: PASS, SLVT share %.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
