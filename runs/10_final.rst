Run 10: final layout
====================

This is the layout handed off. The RTL gained the ``pending`` input of the
channel ingress between runs 09 and 10, so synthesis and every stage ran
again. Two settings changed with it: global routing takes 20% off each
layer's capacity instead of the platform's 25%, which leaves no edge over
the reduced capacity, and nothing else in the flow differs from run 09.

.. code-block:: text

   final: func_SS   setup     40.1 ps  hold     39.5 ps
   final: func_FF   setup    197.6 ps  hold     12.9 ps
   final: shift_FF  setup   5485.6 ps  hold     12.9 ps
   final: 4296 hold buffers, 357.3 um2, 4.23% of 8444.6 um2 of standard cells
   final: hold buffers by what they serve: port 3011, macro 23, scan 999, crossing 96, tree 167

The trees, with arrivals midway between early and late at the register clock
pins:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew, SS / TT / FF
     - Latest arrival, functional, SS / TT / FF
     - Latest arrival, shift, SS
   * - ``aclk``
     - 17.3 / 15.8 / 15.4 ps
     - 279 / 207 / 167 ps
     - 407 ps
   * - ``dfi_clk0``
     - 6.5 / 7.0 / 7.8 ps
     - 276 / 201 / 158 ps
     - 407 ps
   * - ``dfi_clk1``
     - 3.1 / 3.6 / 3.9 ps
     - 276 / 200 / 157 ps
     - 403 ps
   * - ``reg_clk``
     - 2.2 / 2.3 / 2.4 ps
     - 272 / 198 / 156 ps
     - 394 ps

The crossing registers of each tree meet those of ``aclk`` within 6.8 ps in
both modes at every corner. The slice write clocks lead their capture
registers by 29 to 41 ps at SS.

One target is missed. In shift mode the insertion delay at SS is about
410 ps against 350 ps, because ``scan_clk`` enters beside ``aclk`` on the
south edge and needs about 190 ps to reach the DFI muxes on the west edge.
It is met at TT and FF. Meeting it at SS needs the scan clock pin nearer the
middle of the west edge, or the DFI muxes nearer the south, which is a
floorplan change. The block's own clock check fails in shift mode at SS for
this reason alone.
