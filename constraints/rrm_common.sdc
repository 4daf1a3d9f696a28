# Kranj-RRM port environment and derates

# Drive and load
# An LVT BUFx2 drives every input, the clocks included. The netlist always holds LVT cells,
# so this library is loaded in every timing session.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# Each output sees about 20 um of wire and one receiver input in the neighbouring block.
set_load -pin_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
