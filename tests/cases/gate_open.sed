# Take the gated clock of one tracker row off its gate
s/( u_tracker\.g_row\\\[5\\\]\.u_gate\.u_cell GCLK ) //
