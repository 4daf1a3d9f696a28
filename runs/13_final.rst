Run 13: final layout
====================

This is the layout handed off. It is run 12 with the write clocks padded in
the ECO stage, on the RTL that has the ``pending`` input of the channel
ingress.

.. code-block:: text

   final: func_SS   setup     18.9 ps  hold     36.2 ps
   final: func_FF   setup    192.9 ps  hold     14.9 ps
   final: shift_FF  setup   5479.6 ps  hold     14.9 ps
   final: 4137 hold buffers, 346.1 um2, 4.11% of 8427.1 um2 of standard cells
   final: hold buffers by what they serve: port 2947, macro 29, scan 922, crossing 94, tree 145

The trees, with arrivals midway between early and late at the register clock
pins, on extracted wires:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew, SS / TT / FF
     - Latest arrival, functional, SS / TT / FF
     - Latest arrival, shift, SS / TT / FF
   * - ``aclk``
     - 15.5 / 16.3 / 17.5 ps
     - 282 / 209 / 168 ps
     - 410 / 302 / 242 ps
   * - ``dfi_clk0``
     - 4.5 / 4.3 / 4.4 ps
     - 281 / 204 / 160 ps
     - 407 / 299 / 238 ps
   * - ``dfi_clk1``
     - 6.2 / 7.0 / 7.9 ps
     - 282 / 207 / 164 ps
     - 409 / 303 / 243 ps
   * - ``reg_clk``
     - 1.0 / 0.9 / 1.1 ps
     - 275 / 200 / 156 ps
     - 409 / 301 / 238 ps

The crossing registers of each tree meet those of ``aclk`` within 5.9 ps in
functional mode and within 7.1 ps in shift mode, at every corner. The slice
write clocks lead their tree's registers by 27 to 36 ps at SS. The largest
clock pin slew is 46 ps at SS.

Of the hold buffers, 2,947 serve ports. Most of them are on the functional
inputs in shift mode, where the budgets count from a mean arrival 400 ps into
the tree and the 5% derates leave 40 ps between the early reference and the
late capture register.

One target is missed. In shift mode the insertion delay at SS is about
410 ps against 350 ps, because ``scan_clk`` enters beside ``aclk`` on the
south edge and needs about 190 ps to reach the DFI muxes on the west edge.
It is met at TT and FF. Meeting it at SS needs the scan clock pin nearer the
middle of the west edge, or the DFI muxes nearer the south, which is a
floorplan change. The block's own clock check fails in shift mode at SS for
this reason alone.

Sign-off of this layout, with ``--record --only slack,electrical,clocks,
power,ir,drc,lvs,routing,placement,grid,macros,equiv,gatesim,structure,
crossings``, passed placement, structure, grid, LVS, power, equivalence,
electrical limits, slack in both modes at SS, TT and FF, crossings, routing,
the drop (0.89% on VDD, 1.05% on VSS), macros, the gate simulation and the
clock trees. The deck found no marker beyond the rules that stock blocks
break, and failed only on the pending row of ``M5.W.3``, which had nothing
left under it and is removed. Its figures are 28.2 ps of setup slack at SS,
13.2 ps of hold slack at FF, 22 ps of clock skew, 36 ps of clock pin slew at
TT and 12 ps of port skew.
