p01: first placement at OUTSTANDING = 128
=========================================

The first full-size synthesis and placement, at the planned 128 contexts,
with scan flip-flops swapped in and stitched, 5% OCV and the stated
uncertainties, at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesised cells
     - 56,201 (14,145 flip-flops)
   * - Standard-cell area
     - 8,462 um2
   * - Core
     - 190.404 um by 126.900 um
   * - Placed cells
     - 62,096 (3,594 buffers)
   * - ``aclk`` setup WNS, TNS
     - +8.3 ps, 0
   * - ``dfi_clk0``, ``dfi_clk1`` setup WNS
     - +475.7 ps, +639.2 ps
   * - Hold WNS (ideal clocks)
     - +25.7 ps

Earlier placements of changing RTL ranged from -18.3 ps to +48.7 ps on
``aclk``. The worst paths then ran from ``axi_rready`` into the enables of
the output register (3 gates and 10 buffers over about 240 um) and from the
queue list state into the loader's pick (12 to 18 gates). Both stayed
inside the target of -47 ps.

The placed count is 24% above the planned 50,000 instances, which led to
run ``p02``.
