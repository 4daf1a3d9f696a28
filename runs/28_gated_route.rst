Run 28: the gated RTL routed
============================

The flow of run 27 took the gated RTL through routing, the ECO stage and
the GDS. Routing left 4 gcell edges over the reduced capacity, each with
free tracks, and the router no marker. The project's checks (clocks, hold
buffers, threshold flavours, four-state reset, scan shift) passed on the
final layout, and sign-off of slack and electrical limits passed.

.. code-block:: text

   final: func_SS   setup     44.0 ps  hold      8.1 ps
   final: func_FF   setup    202.1 ps  hold      5.1 ps
   final: shift_FF  10861 of 10861 gated flops timed, gating setup  9545.6 ps  hold    72.8 ps
   final: clock pin slew at most 111.6 ps over every scene
   final: 343 hold buffers, 28.2 um2, 0.28% of 9943.4 um2 of standard cells
   final: hold buffers by what they serve: port 60, macro 9, scan 158, crossing 50, tree 66
   hold_analysis: 243 gate enables, 0 reached from a port, 0 hold buffers on the way
   PASS  slack        36 of 36 items passed, 965 s

No channel input holds a hold buffer any more. The 60 port buffers serve
the descriptor and register inputs in functional mode at FF, the resets'
first stages and ``scan_in``. The scan hops now take most of the buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 RTL, flow of 1.1
     - Run 28
   * - Setup slack at SS, flow
     - 15.6 ps
     - 44.0 ps
   * - Setup slack at SS, sign-off
     - not run
     - 57.7 ps
   * - Hold slack, worst scene, sign-off
     - not run
     - 4.1 ps (FF, both modes)
   * - Hold buffers
     - 2,934 (2.42%)
     - 343 (0.28%)
   * - of which on port paths
     - 2,599
     - 60
   * - Cells, taps and fill aside
     - 61,101
     - 64,958
   * - Clock pin slew, worst scene
     - 43.1 ps
     - 111.6 ps

The release 1.1 column is the flow of release 1.1 run on its own RTL on
this machine's tools. The gated RTL holds about 3,800 cells more.

Latest late arrival at a register clock pin, without derates, from the
clock check, which passed in both modes at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Tree
     - Functional, SS / TT / FF
     - Shift, SS / TT / FF
     - Skew at SS, functional / shift
   * - ``aclk``
     - 309.2 / 228.6 / 183.9 ps
     - 334.3 / 245.7 / 196.8 ps
     - 29.7 / 29.6 ps
   * - ``dfi_clk0``
     - 292.4 / 215.6 / 171.9 ps
     - 314.9 / 233.2 / 187.4 ps
     - 31.7 / 31.7 ps
   * - ``dfi_clk1``
     - 295.1 / 214.8 / 168.9 ps
     - 316.2 / 233.5 / 187.1 ps
     - 35.1 / 35.1 ps
   * - ``reg_clk``
     - 296.9 / 217.8 / 172.0 ps
     - 317.7 / 233.8 / 186.4 ps
     - 1.5 / 1.4 ps

The layout is not yet good enough. At TT on the extracted wires, the flops
of 156 of the 243 gates see a clock slew over sign-off's 60 ps limit, up to
80.8 ps behind ``u_queues.g_queue[12].g_part[1].u_head_gate``, an
``ICGx5`` with 62 flops and 40.9 fF. The gates were sized on loads read
with ideal clocks, for which the estimate adds no wire, so the heaviest
load read 28.7 fF. With the clocks propagated, the same gate reads 39.5
fF on the placed layout. ``ICGx5`` reaches 60 ps at TT at 36 fF, which a
cluster of 57 to 64 flops passes on pin load and a few microns of wire.

Not checked: sign-off's clock check, whose timing audit was still running
after 25 minutes and was stopped, so the slew figures above are the flow's
own. The hand-off views were not written.
