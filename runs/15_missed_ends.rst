Run 15: hold repair of the missed ends only
===========================================

The hold repairs after the tree and after global routing now mend only the
ends under the margin and keep nothing in hand at the others. The layout
is run 14 from the tree onwards.

.. code-block:: text

   global_route: repaired: func_FF   setup    181.4 ps  hold      5.5 ps
   detail_route: shift_FF  setup   5523.1 ps  hold     -3.8 ps
   final: shift_FF  setup   5521.8 ps  hold     -1.2 ps
   final: 3482 hold buffers, 281.1 um2, 2.94% of 9547.8 um2 of standard cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Hold buffers
     - 4,616 (3.79%)
     - 3,482 (2.94%)
   * - Scan hold buffers
     - 1,069
     - 55
   * - Setup slack at SS, flow
     - 29.1 ps
     - 39.1 ps
   * - Hold slack at FF, flow
     - 12.0 ps
     - -1.2 ps (shift mode)

The buffers fell by a quarter and setup gained 10 ps, but the extracted
wires left a few shift-mode ends at FF under zero after routing. The ECO
stage on the routed database now repairs hold at the margin as well, on
the extracted wires, and routes the new buffers with the clock pads.
