Runs
====

Each row is one run of the ``rrm`` flow from the placed block onwards, on
the netlist of its day. Setup is the worst slack at SS in functional mode
(WNS, with TNS the sum of the failing ends), and hold the worst slack over
both modes at SS, TT and FF. Both come from the flow's own extraction unless
the row names sign-off. Overflow counts the gcell edges over the reduced
capacity at the end of global routing (every one of them had free tracks),
DRC the router's markers after fill, and area the standard cells without
taps and fill. A run that decided something has its own page.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01_tree_from_ports.rst>`_
     - Clock trees
     - not timed
     - not timed
     - not timed
     - 
     - 
     - 
   * - `02 <02_write_clock_taps.rst>`_
     - Clock trees
     - not timed
     - not timed
     - not timed
     - 
     - 
     - 
   * - `03 <03_scan_clock_branches.rst>`_
     - Clock trees
     - not timed
     - not timed
     - not timed
     - 
     - 
     - 
   * - `04 <04_slvt_trees.rst>`_
     - Clock trees
     - not timed
     - not timed
     - not timed
     - 
     - 
     - 
   * - `05 <05_first_route.rst>`_
     - GDS, quick sign-off
     - 8.0
     - 0
     - 9.1
     - 0
     - 0
     - 8,407 before routing
   * - `06 <06_full_signoff.rst>`_
     - GDS, whole sign-off
     - 13.2
     - 0
     - 12.0
     - 1
     - 0
     - 8,563
   * - `07 <07_routed_balance.rst>`_
     - Final report, not signed off
     - 23.2
     - 0
     - 11.6
     - 2
     - 0
     - 8,445
   * - `08 <08_power_grid.rst>`_
     - RUN08_STAGE
     - RUN08_WNS
     - RUN08_TNS
     - RUN08_HOLD
     - RUN08_OVERFLOW
     - RUN08_DRC
     - RUN08_AREA
