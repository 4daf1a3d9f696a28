Run 29: clock gates sized on their wired loads
==============================================

Run 28 sized the gates on loads read with ideal clocks, which leave out
the wire, and its largest gate, ``ICGx5``, cannot drive a slice of 57 to
64 flops under 60 ps at TT. The flow now propagates the clocks before it
reads the loads, and each gate takes the smallest size whose rise
transition at TT stays under 45 ps, with ``ICGx8DC`` past ``ICGx5``. The
balance after the tree passes over the gates up to three times, since
each change loads the nets above other gates. A late gate takes the next
size, and at the largest moves up a level only where that brings it
closer.

A first attempt (29a) kept one pass of run 28's balance. A second pass
that let late gates move up in every pass did not settle: the gates off
by more than 8 ps went from 79 to 23 and back to 46, and the latest
``aclk`` flop in shift mode at SS came at 350.5 ps after the tree, over
the limit. That attempt was stopped after the tree. The run below takes
larger gates in the later passes instead.

.. code-block:: text

   cts: clock gates by size: ICGx2 19, ICGx4 71, ICGx5 5, ICGx8DC 148
   cts: heaviest gate load 41.6 fF on u_queues.g_queue\[12\].g_part\[1\].u_head_gate.u_cell
   cts: aclk pass 1, 79 of 243 gates off by more than 8 ps
   cts: aclk pass 2, 5 of 243 gates off by more than 8 ps
   cts: aclk pass 3, 3 of 243 gates off by more than 8 ps
   cts: aclk gates balanced to 278.9 ps, 0 moves up, 3 larger gates, 65 pads, gated means -8.2 to 10.3 ps off
   final: func_SS   setup     19.8 ps  hold     16.8 ps
   final: func_FF   setup    186.5 ps  hold      5.3 ps
   final: func_SS   10848 of 10861 gated flops timed, gating setup    63.8 ps  hold   145.2 ps
   final: func_FF   10848 of 10861 gated flops timed, gating setup   452.7 ps  hold    69.9 ps
   final: 297 hold buffers, 24.3 um2, 0.24% of 10047.0 um2 of standard cells
   final: 65972 cells, 10047.0 um2, LVT 4101, SLVT 1300 (2.0%), RVT 60571

The 13 gated flops that are not timed in functional mode head scan chains,
whose SI is held by ``scan_in``. Routing left 4 gcell edges over the
reduced capacity, each with free tracks, and the router no marker. The
project's checks passed on the final layout, and each refused its bad
input. Sign-off of slack, electrical limits and clocks passed, with 27.1
ps of setup slack at SS and 3.8 ps of hold slack at FF in both modes, and
the early sign-off of the placed layout passed its constraint checks.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 806 s
   PASS  slack        36 of 36 items passed, 808 s
   PASS  clocks       19 of 19 items passed, 3932 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 29a (one pass)
     - Run 29
   * - Gates ``ICGx2`` / ``x3`` / ``x4`` / ``x5`` / ``x8DC``
     - 4 / 71 / 93 / 59 / 0 and 16 ``x1``
     - 19 / 0 / 71 / 5 / 148
     - 19 / 0 / 71 / 5 / 148, 3 enlarged
   * - Worst clock pin slew at TT, extracted
     - 80.8 ps (156 gates over 60 ps)
     - 49.2 ps
     - 52.8 ps
   * - Latest ``aclk`` flop, shift SS, after the tree
     - 338.1 ps
     - 344.5 ps
     - 335.4 ps
   * - Latest ``aclk`` flop, shift SS, routed
     - 334.3 ps
     - 336.7 ps
     - 329.8 ps
   * - ``aclk`` skew at SS, functional, routed
     - 29.7 ps
     - 37.7 ps
     - 29.4 ps
   * - Setup slack at SS, flow
     - 44.0 ps
     - 47.1 ps
     - 19.8 ps
   * - Setup at SS and hold at FF, sign-off
     - 57.7 ps, 4.1 ps
     - not run
     - 27.1 ps, 3.8 ps
   * - Hold buffers
     - 343 (0.28%)
     - 318 (0.26%)
     - 297 (0.24%)
   * - Standard-cell area
     - 9,943.4 um2
     - 10,031.8 um2
     - 10,047.0 um2

The 148 ``ICGx8DC`` gates take 0.38 um2 each over an ``ICGx5``, 56 um2 in
all. Setup after the repair behind the tree started from -38.5 ps in this
run, on the slice read address, and the repair took it to 27.7 ps with
2,392 buffers, where run 29a needed none. The flow aims at 15 ps, and
routing ended at 19.8 ps.

Latest late arrival at a register clock pin without derates, and the
spread of those arrivals, from the clock check on the final layout:

.. list-table::
   :header-rows: 1

   * - Tree
     - Functional, SS / TT / FF
     - Shift, SS / TT / FF
     - Skew, SS / TT / FF, both modes
   * - ``aclk``
     - 304.8 / 226.7 / 183.1 ps
     - 329.8 / 243.7 / 195.9 ps
     - 29.4 / 24.5 / 23.3 ps
   * - ``dfi_clk0``
     - 291.6 / 214.4 / 170.7 ps
     - 317.4 / 234.7 / 188.3 ps
     - 31.7 / 26.6 / 24.2 ps
   * - ``dfi_clk1``
     - 291.7 / 212.6 / 167.5 ps
     - 317.3 / 234.6 / 188.1 ps
     - 36.2 / 27.9 / 23.7 ps
   * - ``reg_clk``
     - 296.8 / 218.3 / 172.5 ps
     - 316.7 / 233.6 / 186.5 ps
     - 1.7 / 2.0 / 2.3 ps

The DFI trees count the slice write clock pins, which lead their
registers by design. Every tree stays under 350 ps in both modes at every
corner, and the latest, ``aclk`` in shift mode at SS, has 20.2 ps to
spare, against 18.7 ps in release 1.1.

Not checked: the hand-off views and the equivalence of the routed
netlist were not run. The 148 ``ICGx8DC`` gates were not tried against a
tighter placement weight for the largest slices.
