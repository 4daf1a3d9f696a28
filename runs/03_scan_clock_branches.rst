Run 03: scan clock branches
===========================

In shift mode ``scan_clk`` enters on the south edge and must reach the four
root muxes: the ``aclk`` mux beside it, the two DFI muxes on the west edge
(up to 220 um away) and the ``reg_clk`` mux in the north-east corner. The
four trees behind the muxes were already balanced for functional mode, so
the scan clock only has to arrive at the muxes at the same time.

The tree builder was tried first, with the muxes as the leaves of a
``scan_clk`` tree. It also resized the cells behind the muxes, to larger SLVT
buffers and an SLVT mux, which moved the functional ``aclk`` mean from 256 ps
to 200 ps and lost the functional balance. With those cells frozen, it routed
every branch through the middle of the die and left the scan clock at the
muxes 150 to 195 ps after the pin, with the two scan inputs of a mux fed from
different branches.

.. code-block:: text

   clocks: shift_SS   aclk       10636     412.8     427.7     421.7      15.0
   clocks: shift_SS   dfi_clk0     281     433.3     436.4     434.6       3.1
   clocks: shift_SS   reg_clk      110     420.4     420.9     420.7       0.6

``flow/cts.tcl`` now lays one buffered branch for each mux along an L-shaped
path from the ``scan_clk`` pin, with a buffer at least every 100 um, and pads
the branches in front of the muxes until the trees meet at the crossing
registers in shift mode. The last pad takes the size that comes closest.

.. list-table::
   :header-rows: 1

   * - Shift mode at SS
     - Tree builder, cells frozen
     - Own branches
   * - Worst crossing gap
     - 12.0 ps
     - 2.8 ps
   * - ``aclk`` insertion
     - 428 ps
     - 426 ps

The branch to the farthest mux takes about 190 ps at SS, so the shift-mode
insertion stays above the 350 ps that the functional trees meet. SLVT branch
buffers saved 30 ps at SS but left the trees 17 ps apart at FF, because the
branches then scaled unlike the trees. The branches use LVT.
