# Netlist of a layout stage

source flow/settings.tcl
source flow/platform.tcl
read_db $::env(NETLIST_DB)

# Leave out cells without logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $::env(NETLIST_OUT)
