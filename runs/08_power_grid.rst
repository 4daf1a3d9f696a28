Run 08: denser power grid
=========================

Sign-off of run 06 found a static drop of 4.06% on VDD at TT, against a limit
of 3%. The worst cells sat in the rows just inside the macro rows, where the
M5 rail straps end at the macro halo and are fed from one M8 strap only.

.. code-block:: text

   fail drop/VDD: 4.0574 % (at most 3), 28.4 mV at clkbuf_macro_u_slice1_u_bank2_rclk (83.052, 100.71)

A breakdown of the drop along the supply segments of that corner put most of
it in the M5 straps, which are 0.12 um wide (3.9 ohm/um), and little in the
rails or the mesh. Grids were then compared on the routed layout with the
router's own drop analysis, at SS with one activity for every net, so the
figures are only relative:

.. list-table::
   :header-rows: 1

   * - Mesh pitch
     - Rail strap pitch
     - Worst drop
   * - 21.6 um
     - 10.8 um
     - 4.93%
   * - 10.8 um
     - 10.8 um
     - 2.43%
   * - 21.6 um
     - 5.4 um
     - 2.87%
   * - 10.8 um
     - 5.4 um
     - 1.16%

The mesh on M8 and M9 carries no signal, so halving its pitch costs no
tracks. The rail straps take 6% of the M5 tracks at the new pitch, against 3%
before. The grid now has both.

The same sign-off run found M6 pieces 1.536 um tall in the stacks from the
rail straps to the mesh, against the deck's limit of 640 nm on a horizontal
layer (``M6.W.2``, 41 markers). The stacks are now held to five rows of
cuts, which keeps each piece near 0.5 um.

Sign-off of this layout for slack, electrical limits, power and drop passed.
The drop came out at 0.88% on VDD and 1.02% on VSS, and setup at SS gained
40 ps, since the denser straps also gave the placer steadier rails. The
clock and deck checks were left to run 09.
