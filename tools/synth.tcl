# Synthesis of rrm

lassign $argv build source_list sdc
set_thread_count $::env(NUM_CORES)

source flow/settings.tcl
source flow/platform.tcl
set_dont_use $DONT_USE_CELLS

# Read the design
set channel [open $source_list]
set sources [split [string trim [read $channel]]]
close $channel
read_rtl -top rrm {*}$sources

# Keep registers
# Registers keep their names, polarity and count, so the netlist can be followed register by
# register from the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $build/synth_stages

# Write results
write_netlist $build/1_synth.v
report_cell_usage > $build/reports/synth_cells.rpt
stat > $build/reports/synth_stat.rpt
report_wns > $build/reports/synth_timing.rpt
report_tns >> $build/reports/synth_timing.rpt
report_checks -path_count 20 -group_path_count 5 >> $build/reports/synth_timing.rpt
