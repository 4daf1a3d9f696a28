Run 05: first route and quick sign-off
======================================

This was the first run from the placed block to a GDS, with the trees of runs
01 to 03 and plain wire estimates. The router left no marker, global routing
ended without overflow, and the flow's own extraction gave positive slack in
every scene.

.. code-block:: text

   cts_repair: 3594 hold buffers, 300.8 um2, 3.58% of 8406.8 um2 of standard cells
   global_route: routed   func_SS   setup    -21.0 ps  hold     22.1 ps
   global_route: repaired func_SS   setup      1.8 ps  hold     36.9 ps
   detail_route: func_SS   setup      8.0 ps  hold     35.4 ps

Sign-off was run with ``--only slack,electrical,clocks``. Slack passed all 36
items. ``electrical`` failed on ``port_buffers``, because each functional
clock port met two pins of its root mux and no buffer. The clock-tree check
was still running after 40 minutes and was stopped, so it was not seen in this
run.

The fix is one ``BUFx4`` between each functional clock port and its mux. All
four ports get one, so the trees stay balanced, and the functional insertion
grows by 22 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Ports without a buffer
     - 4
     - 0
   * - ``aclk`` insertion, functional, SS
     - 261 ps
     - 284 ps
