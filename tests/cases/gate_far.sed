# Move the gate of one tracker row to the north-east corner of the core
s/^\(    - u_tracker\.g_row\\\[5\\\]\.u_gate\.u_cell ICGx[0-9]_ASAP7_75t_[A-Z]* + PLACED (\) [0-9]* [0-9]* )/\1 170100 110160 )/
