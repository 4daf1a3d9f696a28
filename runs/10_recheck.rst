Run 10: new RTL and the second check
====================================

The RTL gained the ``pending`` input of the channel ingress between runs 09
and 10, so synthesis and every stage ran again. Global routing now takes 20%
off each layer's capacity instead of the platform's 25%, which left no edge
over the reduced capacity. Nothing else in the flow differs from run 09.

.. code-block:: text

   final: func_SS   setup     40.1 ps  hold     39.5 ps
   final: func_FF   setup    197.6 ps  hold     12.9 ps
   final: 4296 hold buffers, 357.3 um2, 4.23% of 8444.6 um2 of standard cells

Sign-off of this layout passed placement, structure, grid, LVS,
equivalence, crossings, macros, electrical limits, slack, power, routing,
the drop and the gate simulation. The grid fixes of runs 08 and 09 cleared
``M6.W.2`` and ``M7.W.2``, but the deck found one new rule broken:

.. code-block:: text

   fail rule/M5.W.3: 76 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (139.86, 103.60) in rrm

The five columns of cuts that run 09 gave the macro stacks leave M5 pieces
480 nm wide, twenty times 24 nm. Run 11 gives every stack four rows or
columns, which makes the pieces 366 nm.

.. list-table::
   :header-rows: 1

   * - Deck rule
     - Run 06
     - Run 10
   * - ``M6.W.2``
     - 41
     - 0
   * - ``M7.W.2``
     - 27
     - 0
   * - ``M5.W.3``
     - 0
     - 76
