Run 11: four cuts in the stacks
===============================

Run 10 failed the deck's ``M5.W.3`` rule, "M5 horizontal width may not be
an even integer multiple of its minimum width", at 76 places, all at the
supply via stacks over the north macro row. Each stack lands on M5 with
one piece as wide as its V4 cuts: n cuts at a pitch of 114 nm, each 24 nm
wide, give (n - 1) x 114 + 24 nm. The five cuts that run 09 set to clear
``M6.W.2`` and ``M7.W.2`` gave 480 nm, 20 times the 24 nm minimum. Every
stack onto the mesh now has four rows or columns of cuts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (five cuts)
     - Run 11 (four cuts)
   * - M5 landing piece over the macros
     - 480 nm, 20 x 24 nm
     - 366 nm, not a multiple of 24 nm
   * - M6 and M7 pieces of the stacks
     - under 640 nm
     - under 640 nm
   * - ``M5.W.3`` markers
     - 76
     - none (run 13's sign-off)
   * - ``M6.W.2`` and ``M7.W.2`` markers
     - none
     - none (run 13's sign-off)
   * - Static drop, VDD and VSS
     - about 1%
     - 0.89% and 1.05% (run 13's sign-off) The placement and everything after
it changed with the grid. The flow's own figures were close to run 10:

.. code-block:: text

   final: func_SS   setup     36.1 ps  hold     30.5 ps
   final: 4140 hold buffers, 346.4 um2, 4.11% of 8431.9 um2 of standard cells

Sign-off of this layout found the slew on the ``scan_en`` tree over the
library's limit at SS, in both modes:

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst rebuffer4/A 0.3885 ns (at most 0.32), rebuffer385/A 0.3884 ns (at most 0.32)

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
the repairs after placement passed over the nets that they drive. Their
trees were last buffered at placement, and run 10 had 10 ps of slew in hand
there only by chance. The repairs after the tree and at global route now
lift the case analysis while they mend slew and load, as the placement step
does.

The deck had seen 31 of its 50 windows when the run was stopped. It found
none of the grid's markers of runs 06 and 10, and one M2 piece of 324 nm2
against the 504 nm2 minimum (``M2.A.1``, at 66.66, 60.06 um).
