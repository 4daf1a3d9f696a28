Run 01: trees from the clock ports
==================================

The first tree was built on the 62,000-cell netlist, with each root mux where
global placement had left it and the tree builder started at the clock ports.
Placement had pulled both DFI muxes towards ``scan_clk`` and ``test_mode`` on
the south edge, to x = 102 um, so each DFI tree began with 100 um of
unbuffered wire from its west pin. The clock reached the DFI root buffers at
131 ps at SS, against 85 ps for ``aclk``.

.. code-block:: text

   _032503_ drv _074542_ regs 0 bufs 1
    - clkbuf_0__032503_ BUFx12f_ASAP7_75t_L at 100.224 44.55 in 131.6 out 156.7

The muxes were then moved next to their ports, and the builder, still started
at the ports, built a small tree in front of each mux. The two functional
inputs of a mux then came from two leaves, 8 ps apart. From this run on,
``flow/cts.tcl`` moves the muxes to their ports and starts each tree at a mux
output, so the short wire from the port stays unbuffered.

.. list-table::
   :header-rows: 1

   * - Tree (SS, late arrival)
     - From the ports, muxes as placed
     - From the mux outputs, muxes at the ports
   * - ``aclk``
     - 300 ps
     - 261 ps
   * - ``dfi_clk0``
     - 257 ps
     - 137 ps before padding
   * - ``reg_clk``
     - 165 ps
     - 126 ps before padding

The netlist changed to 49,800 cells while this work went on, so the second
column is not the same design as the first. Hold and the crossings were not
timed in this run.
