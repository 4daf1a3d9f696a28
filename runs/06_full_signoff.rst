Run 06: whole sign-off
======================

This layout has the port buffers of run 05 and is otherwise built the same
way. It is the layout of the one whole sign-off run, ``signoff run
signoff/rrm.toml --out build/signoff/full -j 4``. Its results are in the
table of sign-off checks in the README of this folder.

The flow's final report, on extracted wires, found the functional crossings
balanced but the shift-mode ones not. The DFI trees reached their crossing
registers 36 ps before ``aclk`` in shift mode at SS, although the clock tree
step had them within 3 ps.

.. code-block:: text

   clocks: shift_SS   dfi_clk0       36.4
   clocks: shift_SS   dfi_clk1       36.3
   clocks: shift_SS   reg_clk        21.5

The cause is the wire estimate of the long scan clock branches. With plain
layer values, the clock tree step saw them 20 to 35 ps slower than they came
out of extraction. Estimates made with the extraction rules came within 2 ps
for the functional trees, but the routed branches still differed by up to
20 ps, since their routes are not straight. Run 07 therefore measures the
crossings again on the routed and extracted layout, and pads the early scan
branches there.

.. list-table::
   :header-rows: 1

   * - Gap at SS, extracted
     - Functional
     - Shift
   * - ``dfi_clk0``
     - -2.9 ps
     - 36.4 ps
   * - ``dfi_clk1``
     - -1.6 ps
     - 36.3 ps
   * - ``reg_clk``
     - -6.7 ps
     - 21.5 ps

Hold passed at every corner in both modes, so the 36 ps gap cost hold buffers
but no failure. The 20 ps target for the crossings was missed in shift mode.
