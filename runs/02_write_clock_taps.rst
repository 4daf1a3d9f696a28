Run 02: slice write clock taps
==============================

Each slice write clock (``wclk``) must lead the capture registers that drive
the write inputs by about 30 ps at SS, so that the macro's input hold of
76 ps at SS is met without delay cells. In the first try every ``wclk`` got a
buffer beside its macro, fed from the latest net on the way up the DFI tree
at which it was early enough. That net turned out to be the mux output
itself. The mux then drove four long branches along the slice, its output
slowed, and the whole DFI tree moved 70 ps later, so the crossing into
``aclk`` was lost.

.. code-block:: text

   cts: u_slice0.u_bank3/wclk fed from _012160_, arrival 329.7 ps against 277.4 ps, 0 pads
   cts: dfi_clk0 padded by 0 cells, mean 322.7 ps at 280 crossing registers, aclk 257.0 ps at 281

The fix has three parts. The DFI trees are first padded to one pad short of
the ``aclk`` mean. One spine buffer for each slice is then fed from a net
among those pads, and drives a buffer beside each macro, which is padded on
its own to the aim. The last pads go in ahead of the first tree buffer,
behind the spine's feed, so they move the tree alone.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Taps on the mux output
     - Spine among the pads
   * - ``dfi_clk0`` mean at crossing registers
     - 322.7 ps
     - 251.6 ps
   * - ``aclk`` mean at the same crossings
     - 257.0 ps
     - 257.1 ps
   * - ``wclk`` arrivals
     - 253 to 330 ps
     - 222 to 238 ps

The lead of each write clock is 15 to 30 ps, because a pad moves an arrival
by 20 to 25 ps. Macro hold was timed only by the flow's own timing here, and
by sign-off in run 06.
