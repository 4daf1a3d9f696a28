# ASAP7 views for rrm

set platform $::env(PLATFORM_DIR)

# Read LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

# Liberty of one corner, cells and macros
proc corner_libraries {corner} {
    set libraries {}
    foreach vt {LVT SLVT RVT} {
        foreach {group stamp} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
        }
    }
    foreach lib $::env(ADDITIONAL_LIBS) { lappend libraries [regsub {_SS\.lib$} $lib _$corner.lib] }
    return $libraries
}

# Read the Liberty of one corner
# Flow stages read the slow corner, and add the others as timing scenes where they need them.
set liberty_corner [expr {[info exists ::env(LIBERTY_CORNER)] ? $::env(LIBERTY_CORNER) : "SS"}]
foreach lib [corner_libraries $liberty_corner] { read_liberty $lib }
