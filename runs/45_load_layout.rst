Run 45: release 2.5, a two-cycle loader in a new layout
=======================================================

Release 2.4 still missed the bypass limit, with no contention, for the
first beat of a burst that waits in its queue's list behind short bursts.
With three 1-beat bursts in the queue's entries and a 2-beat burst in its
list, the three drain in three cycles while the loader takes three cycles
to bring the 2-beat burst forward, starting only when the first entry is
free. The 2-beat burst is then still in the loader in both of its match
cycles, and its first beat waits for its chunk.

The mend is in the loader and the queues' candidates
(``eco/rrm_queues_2_5.patch``):

- The picked burst addresses the context store in the pick cycle, and the
  entry is assembled and lands at the end of the next cycle, so a load
  takes two cycles.
- In the cycle after a pick the queue may be picked again. The list head
  is then still the burst being read, so the pick takes the link read in
  that cycle, and it is allowed only when the list holds more than that
  burst.
- A burst that lands in a queue left with no entry is the candidate of
  its landing cycle, for eligibility and for the hand-off match.

The cycle counts of the case give the reasons. In the first placement
the 2-beat burst is in the loader's last stage in its first match cycle,
so the landing candidate takes the match. In the second it lands after
both match cycles, so the loader must be faster. Behind more than three
short bursts the queue must be picked in consecutive cycles to keep up
with 1-beat bursts that leave in every cycle. These reasons were worked
out from the RTL, and no copy with only some of the changes was
simulated. The change moves a pipeline stage,
which no ECO on the routed layout of release 2.4 can carry with a few
gates, so the whole flow ran again on the patched RTL (``make load-gds``)
in the outline, floorplan and pin plan of release 2.1. The layout took
about seven minutes on eight threads.

The fault on release 2.4
------------------------

The new run ``loaded_burst`` (``eco/rrm_tb_2_5.patch``) builds both
placements of the case in queues 3 and 12, with the channels in phase and
a cycle apart, then random placements and random traffic of short bursts.
Counting ``aclk`` edges from the capture of the 2-beat burst's lower half,
in the first placement in phase (short bursts captured on -4, -12 and -8):

.. list-table::
   :header-rows: 1

   * - Beat
     - Captured at edge
     - Offered after edge, release 2.4
     - Offered after edge, release 2.5
   * - First short burst
     - -4
     - 2
     - 2
   * - Second short burst
     - -12
     - 3
     - 3
   * - Third short burst
     - -8
     - 4
     - 4
   * - 2-beat burst, beat 0
     - 0
     - 7 (idle after 5 and 6)
     - 6
   * - 2-beat burst, beat 1
     - 2
     - 8
     - 8

With the bench's stop after 20 errors lifted, release 2.4 misses the limit
with no contention 97 times in ``loaded_burst``, 68 of them in the random
traffic. Release 2.5 passes every run. A copy of release 2.5's RTL that
picks the stale list head in the cycle after a pick fails ``loaded_burst``
and ``alloc_wait`` on order and data, and a copy that picks again when the
list holds only the burst being read fails both on ``a_ready_head``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4 (run 43)
     - Release 2.5 (run 45)
   * - Flip-flops swapped to scan
     - 12,899 (release 2.1)
     - 12,856
   * - Standard-cell area at the floorplan
     - 8,446.9 um2 (release 2.1)
     - 8,481.7 um2
   * - Setup at SS, flow timing
     - +53.8 ps
     - +20.6 ps
   * - Hold, flow timing
     - +5.2 ps (FF)
     - +5.2 ps (FF)
   * - Router markers after fill
     - 0
     - 0
   * - Hold buffers
     - 500, 0.40%
     - 261, 0.21%

The flow's own lines for the new layout::

   timing: aclk             22.5          0.0       19.9          0.0        0
   final: 261 hold buffers, 21.3 um2, 0.21% of 10219.3 um2 of standard cells
   final: 66839 cells, 10219.3 um2, LVT 5944, SLVT 2265 (3.4%), RVT 58630
   func_SS   setup     20.6 ps  hold     15.0 ps
   func_FF   setup    190.4 ps  hold      5.2 ps

The worst setup path at SS in sign-off is a counter of the register block
(``u_csr.counters[34]`` to ``counters[63]``), not the loader. The context
store's address now comes from the round-robin in the pick cycle and its
read data reach the queues' ready and lost flops in the read cycle, and
both paths meet setup.

Sign-off
--------

The record run, ``make load-signoff-run SIGNOFF_FLAGS=--record`` on this
layout, passed every check but ``design``, because ``loaded_burst`` stood
in a thirteenth bench entry and the sign-off allows twelve:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 158 s
           fail bench/runs: 13 runs (at most 12)
   PASS  slack        36 of 36 items passed, 701 s
   PASS  frozen       4 of 4 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 2772 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL rrm_load (not signed off): 29 passed; failed: design; not applicable: antenna, levels, faults, record

The run now goes in the entry ``+test=latency,paired_handoff,missed_match,loaded_burst``,
and its random traffic of short bursts was added then. The checks that
read the bench ran again with ``--record --only
design,bench,coverage,mutants,gatesim`` on the same layout. The layout and
its timing, power and DRC figures are those of the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4 (run 43)
     - Release 2.5 (run 45)
   * - Setup at SS
     - +66.3 ps
     - +28.6 ps
   * - Hold at FF
     - +4.2 ps
     - +4.1 ps (``list_valid_q`` of queue 6 to ``load_above_q[13]``, a scan hop)
   * - Standard-cell power, workload at TT
     - 15.310 mW
     - 15.456 mW
   * - Static IR drop
     - 0.88%
     - 0.90%
   * - Synthesised cells
     - 57,897
     - 57,810
   * - Mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - Outline, ports, pins, pin order against release 2.4
     - 0 changes
     - 0 changes

Own checks on the layout (``make load-checks``, ``load-equiv``,
``load-equiv-bad``, ``load-check-views``, ``load-handoff-sdc`` and
``load-model-changes``) all passed, and each refused its bad input:

.. code-block:: text

   check_hold_buffers: PASS, hold buffers take 0.21% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 3.4% of 66839 cells, limit 32%
   check-idle-power: PASS, standard cells draw 5.855 mW at idle, limit 11.494 mW
   check_views: PASS func setup: sign-off 28.6, flow constraints 20.6 (-7.9, allowed 18.7), hand-off constraints 20.6 (-7.9)
   load-equiv-bad: refused as expected
   load-model-changes: SS: arcs in both: 3868, only in the first: 0, only in the second: 0 largest change of a table value: 235.72

The largest changes of the timing model are at the far corners of port
tables and on register-port and reset arcs, as a new layout gives. The
minimum period of ``aclk`` at SS grows by 33.2 ps against release 2.4.

``make model`` ran every protocol model with the loader switch off and on
(``LOADER_2_5``, the plan's section Protocol models). Every run passed or
stopped at its expected counterexample:

.. code-block:: text

   model: rrm_pipeline_2_5_loader: passed, 1468757 states in 48 s
   model: rrm_pipeline_2_5_loader_two_beats: passed, 2338978 states in 59 s
   model: rrm_pipeline_2_5_loader_two_queues: passed, 3450833 states in 95 s
   model: rrm_pipeline_2_5_pick_stale_head: stopped as expected, 34354 states in 1 s
   model: rrm_pipeline_2_5_pick_past_tail: stopped as expected, 2921 states in 0 s

Not checked in this run: any case in which the loader serves another queue
in the cycle that a short burst needs it, and the link bypass of the new
pick in the model, which has no pending link register.
