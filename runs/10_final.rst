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

Sign-off of run 10
------------------

The checks that runs 07 to 10 touched were run again on this layout with
``signoff run signoff/rrm.toml -j 4 --record --only slack,electrical,
clocks,power,ir,drc,lvs,routing,placement,grid,macros,equiv,gatesim,
structure,crossings``. Excerpt of its report:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 645 s
   PASS  crossings    5 of 5 items passed, 716 s
   PASS  macros       11 of 11 items passed, 1054 s
   PASS  electrical   13 of 13 items passed, 1176 s
   PASS  slack        36 of 36 items passed, 1178 s
   PASS  power        6 of 6 items passed, 2008 s
   PASS  routing      6 of 6 items passed, 2018 s
   PASS  ir           2 of 2 items passed, 2381 s
   PASS  gatesim      24 of 24 items passed, 3176 s
   FAIL  drc          3 of 4 items passed, 3264 s
           fail rule/M5.W.3: 76 of 'M5 horizontal width may not be an even
           integer multiple of its minimum width' at (139.86, 103.60) in rrm

Worst slack in the sign-off reports: setup +48.4 ps (functional, SS),
hold +11.8 ps (FF, both modes). The DRC markers sit at the supply via
stacks over the north macro row and came in with the five-cut limit of
runs 08 and 09, so the next run must pick a cut count whose M5 landing
pieces take an allowed width. The clock check had not finished when this
record was written, and is not judged here.
