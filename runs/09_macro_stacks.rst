Run 09: stacks over the macros
==============================

The deck of run 06 also found M7 pieces 1.536 um wide over the north macro
row (``M7.W.2``, 27 markers, at y = 103.96 um). They belong to the stacks
that join the macros' M4 supply stripes to the M9 straps. A stripe is 96 nm
tall and a strap 1.6 um wide, so these stacks are one row of cuts deep and
many columns wide, and the row limit of run 08 did not touch them. The macro
stacks are now held to five columns instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Setup at SS (flow)
     - 53.4 ps
     - 28.5 ps
   * - Hold, worst scene (flow)
     - 11.3 ps
     - 14.0 ps
   * - Hold buffers
     - 4,325 (4.22%)
     - 4,194 (4.23%)
   * - Worst crossing gap
     - 5.9 ps
     - 10.0 ps

The placement changed with the grid again, so the setup figure moved with
it. The crossing gap of 10 ps is ``reg_clk`` at FF in functional mode, where
the two clocks are unrelated.
