Run 16: balance pads ahead of the muxes
=======================================

This run and the four after it attack the shift-mode insertion delay of
run 13, 410 to 425 ps at SS against 350 ps. They are built on the RTL of
run 13. The time of each part of the trees was read from run 13's final
layout with its extracted wires, without derates:

.. list-table::
   :header-rows: 1

   * - Tree at SS
     - Port to mux
     - Mux
     - Mux to tree root
     - Root to latest register
     - Total, functional
     - Total, shift
   * - ``aclk``
     - 27.1 ps
     - 60.1 ps
     - 0.2 ps
     - 206.3 ps
     - 293.7 ps
     - 426.4 ps
   * - ``dfi_clk0``
     - 27.7 ps
     - 51.9 ps
     - 130.0 ps (5 pads)
     - 81.1 ps
     - 290.7 ps
     - 422.6 ps
   * - ``dfi_clk1``
     - 27.9 ps
     - 52.6 ps
     - 132.7 ps (5 pads)
     - 78.7 ps
     - 291.9 ps
     - 424.7 ps
   * - ``reg_clk``
     - 28.4 ps
     - 52.0 ps
     - 148.0 ps (6 pads)
     - 54.3 ps
     - 282.7 ps
     - 422.7 ps

``scan_clk`` reached each mux 161 to 171 ps after its pin, against 28 ps
for the functional ports, and then passed the pads that balance the DFI
and ``reg_clk`` trees against ``aclk``. Its buffer chains cost about
0.54 ps/um. The ``aclk`` tree alone, 266 ps behind its mux, sets a floor
near 295 ps.

The balance pads now stand between the port buffer and the mux, where
only the functional clock passes. The muxes take their LVT twin, and the
scan branch to the ``aclk`` mux, a few um from the scan pin, is one buffer.

.. list-table::
   :header-rows: 1

   * - Mean arrival at SS after the tree
     - Run 13
     - Run 16
   * - Functional
     - 275 to 279 ps
     - 250 to 260 ps
   * - Shift
     - 402 to 409 ps
     - 346 to 360 ps

Shift mode fell by 50 ps, not the 110 ps expected. The write spine from a
mux on the west edge to macro buffers spread over 130 um needed three pads
(78 ps) behind each DFI mux to lead its registers by 30 ps, and
``dfi_clk1``'s mux stayed 214 um from the scan pin. The run was not
routed.
