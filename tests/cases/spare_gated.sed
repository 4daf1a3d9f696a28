# Hang spare flop spare_05_SDFHx1_0 behind the clock gate of counter 0
s/( spare_05_SDFHx1_0 CLK ) //
s/( u_csr\.g_counter\\\[0\\\]\.u_gate\.u_cell GCLK ) /&( spare_05_SDFHx1_0 CLK ) /
