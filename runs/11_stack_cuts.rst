Run 11: four cuts in the stacks
===============================

Every stack onto the mesh now has four rows or columns of cuts, so the M5
pieces over the macros are 366 nm wide. The placement and everything after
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
