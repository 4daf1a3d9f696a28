Run 12: held nets and the write clock lead
==========================================

The repairs after the tree and at global route now lift the case analysis
on ``scan_en`` and ``test_mode`` while they mend slew and load, so their
trees are buffered again on the layout's own wires. The slew at the input
of ``rebuffer4`` fell from 388 ps to 32 ps at SS, and the flow's check of
slew and load found no pin over its limit.

.. code-block:: text

   final: func_SS   setup     18.9 ps  hold     36.2 ps
   final: 4137 hold buffers, 346.1 um2, 4.11% of 8426.1 um2 of standard cells

The slice write clocks were then measured on the extracted wires, against the
mean of their tree's registers at SS. The clock tree step had left them 28
to 42 ps ahead, but the spines came out of routing faster than estimated:

.. list-table::
   :header-rows: 1

   * - Write clock
     - Lead at the tree step
     - Lead after routing
   * - ``u_slice0.u_bank0``
     - 37 ps
     - 46 ps
   * - ``u_slice0.u_bank3``
     - 42 ps
     - 61 ps
   * - ``u_slice1.u_bank2``
     - 42 ps
     - 60 ps
   * - ``u_slice1.u_bank3``
     - 39 ps
     - 58 ps

A lead of 60 ps spends most of the 80 ps skew budget of the DFI trees. The
ECO stage now measures every write clock on the extracted wires as well, and
pads the buffer beside the macro where the lead is over 40 ps, so that it
comes back to about 30 ps. Sign-off of this layout was stopped for that
change after placement and structure had passed.
