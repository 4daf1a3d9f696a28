Run 07: balance on the routed wires
===================================

Two changes follow from run 06. Every wire estimate from the clock tree on
now goes by the kit's extraction rules, and a new stage, ``flow/eco.tcl``,
works on the routed database before fill. It reads the extracted parasitics,
measures each tree at its crossing registers in shift mode at SS, and pads
the scan clock branch of every tree that leads the latest one by more than
10 ps. The pads go in front of the mux, where only ``scan_clk`` passes, so
the functional balance stays as it is. Their nets are routed again and the
router's markers are counted, as after the first detailed route.

.. code-block:: text

   eco: dfi_clk0 led by 22.1 ps in shift mode, 1 pads
   eco: dfi_clk1 led by 16.2 ps in shift mode, 1 pads
   eco: reg_clk led by 25.7 ps in shift mode, 1 pads
   eco: 0 markers from the router

.. list-table::
   :header-rows: 1

   * - Gap, extracted
     - Run 06
     - Run 07
   * - Functional, worst over SS, TT, FF
     - 6.7 ps
     - 5.9 ps
   * - Shift, worst over SS, TT, FF
     - 36.4 ps
     - 4.2 ps

The setup repair at global route now aims 15 ps past zero, because hold
repair for the shift-mode ports lengthens the descriptor input paths. Setup
at SS after the ECO was 23 ps on the flow's own extraction.
