# Scan flop swap for rrm

source flow/settings.tcl
source flow/platform.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap flops
# SDFHx1 has the pins of DFFHQN plus SE and SI, so each flop is made again under its own name
# with the same connections. SI is tied to the flop's own QN until the chains are stitched
# after global placement, so the placer sees no false net.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} continue
    set name [$inst getName]
    if {[llength [lmap pattern $SCAN_EXCLUDE { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster ${SCAN_CELL}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
    incr swapped
}
puts "scan_swap: $swapped flops swapped to $SCAN_CELL"

# Report what stays unscanned
set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan_swap: $plain flops left off the chains"

global_connect

write_db $::env(RESULTS_DIR)/4_scan_swap.odb
write_def $::env(RESULTS_DIR)/4_scan_swap.def
