Run 33: the views and hold buffers of run 32, and a probe of the surviving mutants
==================================================================================

Three things ran on the layout and the sign-off folder of run 32 (a clean
checkout of ``c6c2559``; the layout of run 30, byte for byte). Nothing in
the layout changed.

Hand-off views
--------------

``make check-views check-views-bad`` read every view of release 2.0 back.
The abstract and the GDS passed, and so did the netlist and the timing
model at each corner. The model's slack stays within 0.8 ps of the
netlist's at every compared port, where 5 ps fails. The excerpt is from SS:

.. code-block:: text

   check_views: PASS pins: 1010 signal pins and the supply straps in place
   check_views: PASS size 182.574 x 123.120 um
   check_views: PASS pins: 1012 pins with 1043 shapes and their labels in place
   check_views: SS: the timing model's slack less the block's, both with the hand-off constraints, in ps
   check_views:   group                ports              setup diff               hold diff
   check_views:   channel inputs         556         -0.1 to    -0.0         -0.0 to    +0.1
   check_views:   axi_rready               1         -0.0 to    -0.0         +0.0 to    +0.0
   check_views:   R outputs              268         -0.8 to    -0.2         -0.5 to    +0.1
   check_views:   descriptor inputs       47         -0.6 to    -0.0         -0.0 to    +0.5
   check_views:   descriptor outputs      22         -0.8 to    -0.2         -0.5 to    +0.0
   check_views: PASS func setup: sign-off 51.2, flow constraints 45.2 (-6.0, allowed 18.7), hand-off constraints 35.2 (-16.0)
   check_views: PASS func hold: sign-off 12.1, flow constraints 12.5 (+0.3, allowed 18.7), hand-off constraints 12.5 (+0.3)
   check_views: model at SS: PASS
   check-views: passed
   check_views: MISS model at SS: axi_rready setup -40.0 ps
   check-views-bad: refused as expected

The hand-off constraints cost the R outputs 24.7 to 44.2 ps at SS, 17.8
to 38.8 ps at TT and 13.9 to 17.1 ps at FF, and the descriptor outputs
24.7 to 35.2, 17.8 to 21.8 and 13.9 to 17.1 ps (the integration notes,
section Release 2.0).

Hold buffers by class
---------------------

``make hold-analysis`` first stopped on an empty list: no channel input
group carries hold buffers any more, and the study of slower port buffers
on those inputs had nothing to time. ``63457ca`` lets it say so and go on,
and it then ran through:

.. code-block:: text

   hold_analysis: 287 hold buffers, 23.3 um2, 0.23% of 9979.0 um2 of standard cells
   hold_analysis: 243 gate enables, 0 reached from a port, 0 hold buffers on the way
   hold_analysis: class     buffers     um2 share% needed
   hold_analysis: crossing       72     5.4   0.05     37
   hold_analysis: port          106     9.3   0.09     80
   hold_analysis: scan          109     8.6   0.09     77
   hold_analysis: 554 hand-off inputs, same-edge hold check: worst func_SS 38.6, func_TT 17.6, func_FF 3.9; 1 under the margin, about 2 buffers

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 layout (run 22)
     - Release 2.0 (this run)
   * - Channel inputs
     - 2,473
     - 0
   * - Other ports: descriptor inputs and paths, resets, test inputs
     - (in the port class above)
     - 106 (42 descriptor paths, 7 descriptor inputs, 11 resets, 46 test inputs)
   * - Scan hops
     - 87
     - 109
   * - Clock-domain crossings
     - 13
     - 72 (66 from ``aclk`` to ``reg_clk``)
   * - Macro pins
     - 0
     - 0
   * - All
     - 2,573 (2.19%)
     - 287 (0.23%)

Release 1.1 added two buffers to the layout of release 1.0 (2,575, run
24). The crossings from ``aclk`` to ``reg_clk`` are set by shift mode at
FF. The analysis estimates that about half of the 287 are needed on this
layout with its 5 ps margin (the column ``needed``).

Mutant probe
------------

Each mutant of run 32 can be switched on in the sign-off's own mutant
bench (``build/signoff/full/mutants/bench0/obj/bench`` with
``+signoff_mutant=N``, as its ``mutants/runs/N.log.cmd`` shows). The
survivors were run with other tests and seeds of the locked testbench, from
the project's root, one run each:

.. code-block:: sh

   build/signoff/full/mutants/bench0/obj/bench +verilator+seed+1 +verilator+rand+reset+1 \
       +test=TEST +seed=SEED +period_ns=0.937 +signoff_mutant=N

.. list-table::
   :header-rows: 1

   * - Runs tried
     - What they caught
   * - ``random`` and ``reset_dfi``, seeds 1 to 24 each, on the nine
       survivors of both draws
     - Mutant 29 (bit 0 of queue 4's next entry stuck at 0) with
       ``reset_dfi`` at seeds 2, 5, 8, 11, 13, 14, 15, 20, 21 and 22;
       mutant 95 (bit 1 of ``beat_next_q`` in queue 1) with ``random`` at
       seed 8 and ``reset_dfi`` at seed 4; nothing else
   * - ``workload``, ``single_id``, ``sixteen_ids``, ``alternate``,
       ``backpressure``, ``odd_wrap``, ``errors``, ``reset_aclk``,
       ``reset_stream``, ``append``, ``reset_reg``, ``alloc_wait`` and
       ``latency``, each alone, seeds 1 to 4, on survivors 5, 8, 18, 24,
       94, 101 and 102
     - Nothing
   * - ``reset_dfi,reset_dfi``, ``reset_dfi,reset_dfi,reset_dfi`` and
       ``random,random``, seed 1, on all nine
     - Nothing

``reset_dfi`` fails with no mutant at seeds 6, 7, 12 and 18, on its own
check of its stimulus: ``the reset found no read in the splitter or none in
the controller``. The traffic before each of its first two resets comes
from the seed, and at those seeds a channel holds no read at the moment of
its reset. That is a weakness of the locked testbench (Verification,
section Known gaps), not of the block; those seeds are not used.

Seed 2 is the first seed after 1 at which ``reset_dfi`` meets its own
checks, and it catches mutant 29. ``cf9ddf6`` therefore adds the run
``+test=reset_dfi +seed=2``. The bench allows twelve runs, so ``odd_wrap``
and ``errors`` now share one; the four mutants that they caught (7, 14, 16
and 25) fail the shared run too, and it passes with no mutant. ``signoff
run --only lock,design,bench`` passed with the new runs, which take 13 s of
the 40 allowed.

Clock figures of release 1.1
----------------------------

For the comparison at each corner, the project's clock check of this
checkout (``make check-clocks
CHECK_LAYOUT=/var/cache/rrm2/base-build/rrm_eco/6_final.odb``) ran on the
release 1.1 layout of run 25, rebuilt from ``c3db75d``. It passed in both
modes at SS, TT and FF. The largest late arrival and the skew (the spread
of late arrivals) of each tree, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``aclk``
     - ``dfi_clk0``
     - ``dfi_clk1``
     - ``reg_clk``
   * - func SS
     - 289.1, 20.0
     - 295.4, 39.9
     - 287.5, 34.9
     - 276.8, 1.6
   * - func TT
     - 217.1, 21.8
     - 222.5, 37.8
     - 210.7, 27.9
     - 202.8, 1.4
   * - func FF
     - 177.5, 23.2
     - 180.7, 36.6
     - 167.1, 24.2
     - 159.8, 1.2
   * - shift SS
     - 327.3, 20.1
     - 331.3, 39.9
     - 319.8, 34.9
     - 320.4, 1.6
   * - shift TT
     - 243.7, 21.8
     - 250.3, 37.7
     - 237.3, 27.9
     - 236.5, 1.4
   * - shift FF
     - 197.7, 23.1
     - 204.2, 36.6
     - 190.7, 24.1
     - 188.5, 1.3
