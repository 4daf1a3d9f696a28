Run 17: DFI muxes at their write clock buffers
==============================================

Each DFI mux now stands in the middle of its slice's write clock buffers
(65.7, 22.1 um and 65.7, 100.7 um), and the functional port buffer stays at
the pin. The write spine is then short, and the scan branch to the
``dfi_clk1`` mux is 169 um instead of 214 um. The functional clock covers
the longer way out of the pads that balance it against ``aclk`` anyway,
one or two pads ahead of the mux instead of five behind it.

.. list-table::
   :header-rows: 1

   * - Latest arrival at SS after the tree
     - Run 16 (mean)
     - Run 17
   * - ``aclk``, shift
     - 346 ps
     - 306 ps
   * - ``dfi_clk0``, shift
     - 347 ps
     - 306 ps
   * - ``dfi_clk1``, shift
     - 357 ps
     - 305 ps
   * - ``reg_clk``, shift
     - 360 ps
     - 297 ps
   * - Hold buffers
     - 3.00%
     - 2.53%
   * - Setup slack at SS
     - 11.4 ps
     - 31.1 ps

The write clocks led their registers by 27 and 22 ps behind one pad. That
pad sat at the tree root 44 um from the mux, so the mux drove the wire and
took 62 ps against 45 ps for ``aclk``'s. The run was not routed.
