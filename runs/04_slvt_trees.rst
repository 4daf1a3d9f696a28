Run 04: SLVT clock buffers
==========================

This run asked how much insertion delay SLVT clock buffers would save. The
tree, pad, spine and macro buffers were all made SLVT, with the root muxes
left as synthesis made them.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - LVT tree
     - SLVT tree
   * - ``aclk`` insertion, functional
     - 261 ps
     - 237 ps
   * - ``aclk`` insertion, shift
     - 409 ps
     - 385 ps
   * - Worst functional crossing gap
     - 7.1 ps
     - 10.0 ps

The saving is 25 ps, because the mux, the pads and the scan branches do not
change. Both trees meet the functional insertion and skew targets, and LVT is
the main flavour of the block, so the trees stay LVT. Timing was not repaired
in this run.
