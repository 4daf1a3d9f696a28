Run 20: functional balance in the ECO stage
===========================================

The ECO stage now also pads, ahead of the mux where only the functional
clock passes, a DFI or ``reg_clk`` tree that leads ``aclk`` by more than
10 ps at its crossings in ``func_SS``. These pads move the write clocks
with their registers. Otherwise the run is run 19.

.. code-block:: text

   eco: dfi_clk0 led by 15.7 ps in shift mode, 1 pads
   eco: dfi_clk1 led by 25.5 ps in shift mode, 1 pads
   eco: reg_clk led by 19.6 ps in shift mode, 1 pads
   eco: dfi_clk1 led aclk by 12.7 ps in functional mode, 1 pads
   eco: 0 markers from the router

The clock check of the final layout passed in both modes at SS, TT and FF.
Latest arrivals at the register clock pins, without derates:

.. list-table::
   :header-rows: 1

   * - Tree
     - Functional SS / TT / FF
     - Shift SS / TT / FF
   * - ``aclk``
     - 278.8 / 207.4 / 167.8 ps
     - 317.1 / 234.0 / 188.1 ps
   * - ``dfi_clk0``
     - 269.5 / 198.3 / 158.5 ps
     - 316.1 / 233.8 / 187.9 ps
   * - ``dfi_clk1``
     - 277.4 / 202.7 / 160.7 ps
     - 311.8 / 231.1 / 186.1 ps
   * - ``reg_clk``
     - 268.2 / 196.7 / 155.4 ps
     - 311.0 / 229.5 / 183.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 20
   * - Shift-mode insertion at SS, worst tree
     - 424.7 ps
     - 317.1 ps
   * - Functional insertion at SS, worst tree
     - 293.7 ps
     - 278.8 ps
   * - Crossing offset from ``aclk``, worst
     - 5.9 ps (func), 7.1 ps (shift)
     - 9.4 ps (func, FF), 8.5 ps (shift)
   * - Setup slack at SS, flow
     - 18.9 ps
     - 39.6 ps
   * - Hold buffers
     - 4,137 (4.11%)
     - 3,438 (3.32%)

Skew within each domain at SS was 20.9 ps on ``aclk``, 45.7 and 44.4 ps on
the DFI trees with the slice write clocks counted, and 2.7 ps on
``reg_clk``. Sign-off of slack, electrical limits and clocks passed: 46.2
ps of setup slack at SS, 12.4 ps of hold slack in shift mode at FF, 19.5 ps
of clock skew, 11.8 ps of port skew and 31.5 ps of clock pin slew at TT.
GDS, DRC, LVS, equivalence and the gate simulation were not run on this
layout, which was the last one built on the RTL of run 13.
