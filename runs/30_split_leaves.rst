Run 30: split leaf buffers under late gates
===========================================

The RTL with packed register arrays (``3c2fab3``) renames the registers
of the gated banks, and the tree builder then made another tree from the
same placement. It hung 18 tracker gates on one leaf buffer, whose stage
took 65 ps, and their flops came 14 to 20 ps after the ungated registers.
The balance of run 29 gave those gates the next larger size, which loaded
the buffer more. After the tree the latest ``aclk`` flop in shift mode at
SS came at 361.3 ps, over the 350 ps limit. Letting every late gate move
up a level in every pass did not settle either: the gates off by more
than 8 ps went from 20 to 21 and 31, and the gated means ended up to 38.4
ps late, because each move loaded the net above until the gates below it
came late in turn.

A clock buffer under four or more late gates (``CTS_GATE_SPLIT``) is now
split in two along the longer spread of its loads, with the copy at the
centroid of the far half. A lone late gate moves up a level, and only a
gate at the top of the tree takes a larger size. Early gates are padded
as before.

.. code-block:: text

   cts: clock gates by size: ICGx2 17, ICGx3 2, ICGx4 72, ICGx5 4, ICGx8DC 148
   cts: aclk pass 1, 20 of 243 gates off by more than 8 ps
   cts: aclk pass 2, 11 of 243 gates off by more than 8 ps
   cts: aclk pass 3, 20 of 243 gates off by more than 8 ps
   cts: aclk gates balanced to 281.4 ps, 4 buffers split, 12 moves up, 0 larger gates, 12 pads, gated means -6.9 to 13.6 ps off
   final: func_SS   setup     45.2 ps  hold     12.5 ps
   final: func_FF   setup    194.8 ps  hold      5.2 ps
   final: func_SS   10851 of 10861 gated flops timed, gating setup    69.1 ps  hold   140.2 ps
   final: func_FF   10851 of 10861 gated flops timed, gating setup   455.3 ps  hold    67.4 ps
   final: 287 hold buffers, 23.3 um2, 0.23% of 9979.0 um2 of standard cells
   final: 64562 cells, 9979.0 um2, LVT 4250, SLVT 1314 (2.0%), RVT 58998

The passes still leave about 20 gates just outside the 8 ps band, since
each split or move shifts the gates around it by a few picoseconds. The
ten gated flops that functional mode leaves untimed head scan chains.

.. list-table::
   :header-rows: 1

   * - Latest ``aclk`` flop, shift SS
     - After the tree
     - Routed
   * - Balance of run 29
     - 361.3 ps
     - not routed
   * - Every late gate moves up in every pass
     - not measured, gated means up to 38.4 ps late
     - not routed
   * - Run 30
     - 337.8 ps
     - 331.6 ps

Latest late arrival at a register clock pin without derates, and the
spread of those arrivals, from the clock check on the routed layout:

.. list-table::
   :header-rows: 1

   * - Tree
     - Functional, SS / TT / FF
     - Shift, SS / TT / FF
     - Skew, SS / TT / FF, functional
   * - ``aclk``
     - 307.7 / 228.2 / 185.2 ps
     - 331.6 / 244.4 / 197.3 ps
     - 32.7 / 23.9 / 20.7 ps
   * - ``dfi_clk0``
     - 295.5 / 216.6 / 171.6 ps
     - 310.9 / 229.0 / 182.8 ps
     - 30.6 / 24.8 / 22.0 ps
   * - ``dfi_clk1``
     - 294.7 / 215.6 / 170.8 ps
     - 319.7 / 236.9 / 190.4 ps
     - 43.5 / 33.6 / 28.4 ps
   * - ``reg_clk``
     - 292.2 / 218.3 / 175.3 ps
     - 319.6 / 239.6 / 194.3 ps
     - 1.4 / 1.6 / 1.6 ps

The skew in shift mode matches the functional one within 0.1 ps on every
tree. The worst clock pin slew at TT on
the extracted wires is 51.6 ps, behind ``u_output.g_skid[0].g_part[0]``
(``ICGx8DC``, 57 flops, 40.8 fF). Global routing ended with 17 gcell edges
over the reduced capacity, each with free tracks, against 4 in run 29, and
the router left no marker.

The project's checks passed on the final layout and refused their bad
inputs, the placed netlist is equivalent to the RTL, and sign-off of
slack, electrical limits and clocks passed, with 51.2 ps of setup slack
at SS and 5.0 ps of hold slack at FF in both modes:

.. code-block:: text

   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.23% of the standard-cell area, limit 1.00%
   hold_analysis: 243 gate enables, 0 reached from a port, 0 hold buffers on the way
   PASS  electrical   13 of 13 items passed, 840 s
   PASS  slack        36 of 36 items passed, 841 s
   PASS  clocks       19 of 19 items passed, 3147 s

Not checked: the hand-off views, and whether a split buffer that lands far
from its loads' centroid after legalisation costs more wire than it saves.
