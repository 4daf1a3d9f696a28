# Damaged spare islands

source flow/settings.tcl
source flow/platform.tcl
read_db $::env(SPARES_BAD_IN)
set block [ord::get_db_block]
foreach island {05 12 20} { [$block findNet spare_${island}_tie_lo] setDoNotTouch 0 }

# Remove one spare gate
set lost [$block findInst spare_05_NOR2x1_1]
$lost setDoNotTouch 0
odb::dbInst_destroy $lost

# Wire two spare gates into the logic
# The second is on the list of used spares, so only the first may be reported.
set flop [lindex [lmap inst [$block getInsts] { if {![string match u_csr.events* [$inst getName]]} continue; set inst }] 0]
foreach name {spare_12_NAND2x1_0 spare_20_NAND2x1_0} {
    set spare [$block findInst $name]
    $spare setDoNotTouch 0
    set pin [$spare findITerm A]
    $pin disconnect
    $pin connect [[$flop findITerm QN] getNet]
}

write_def $::env(SPARES_BAD_OUT)
