p02: placement at OUTSTANDING = 64
==================================

``OUTSTANDING`` was set to 64, the lower end of the accepted range,
because run ``p01`` placed 62,096 cells at 128, and each context costs
about 190 placed cells. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p01`` (128)
     - ``p02`` (64)
   * - Synthesised cells
     - 56,201
     - 44,999
   * - Flip-flops
     - 14,145
     - 11,308
   * - Standard-cell area
     - 8,462 um2
     - 6,788 um2
   * - Core
     - 190.404 by 126.900 um
     - 178.254 by 118.800 um
   * - Placed cells
     - 62,096
     - 49,761
   * - SLVT share
     - 1.5%
     - 2.2%
   * - ``aclk`` setup WNS
     - +8.3 ps
     - +44.4 ps
   * - ``dfi_clk0`` setup WNS
     - +475.7 ps
     - +565.2 ps
   * - Hold WNS (ideal clocks)
     - +25.7 ps
     - +30.0 ps

The placed count is within 0.5% of the plan. Placed timing at SS meets
every clock with ideal clocks, so the next step is the clock tree.
