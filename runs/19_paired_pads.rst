Run 19: pads sized in pairs
===========================

One pad is about 20 ps, so a tree could stay up to 10 ps off ``aclk``.
Where one sized pad misses its aim by more than ``CTS_PAD_TOLERANCE``
(4 ps), the last two pads are now sized together, with and without one
pad more. The run is run 17 with the write-lead pad at the mux.

.. list-table::
   :header-rows: 1

   * - Mean arrival after repair
     - Functional SS / TT / FF
     - Shift SS / TT / FF
   * - ``aclk``
     - 257 / 191 / 154 ps
     - 292 / 215 / 172 ps
   * - ``dfi_clk0``
     - 265 / 194 / 154 ps
     - 290 / 215 / 172 ps
   * - ``dfi_clk1``
     - 264 / 193 / 154 ps
     - 289 / 218 / 177 ps
   * - ``reg_clk``
     - 260 / 190 / 150 ps
     - 290 / 216 / 174 ps

After repair the crossings met ``aclk`` within 6.2 ps in functional mode
and 7.1 ps in shift mode, with 2,467 hold buffers (2.43%) and 31.8 ps of
setup slack at SS. Routed, every tree stayed under 350 ps at SS, TT and FF
in both modes (317.1 ps on ``aclk`` in shift mode at SS), but the
``dfi_clk1`` crossings were 12.6 ps off ``aclk`` at SS and 13.0 ps at FF.
Its 85 um functional wire from the port buffer to the pads came out 11 to
14 ps faster than its estimate, and the ECO stage padded only the scan
branches and the write clocks.
