Run 43: release 2.4, a head that waits in its slice stays ready
===============================================================

Release 2.4 mends one fault of release 2.3 as an ECO on its routed layout.
A beat that is deliverable at its capture, and that cannot be granted in
either of the two cycles in which its queue matches the hand-off, was made
ready again only by the arrival of its whole chunk. For a lower half that
comes two cycles later, so the R channel idled while the beat waited and
the bypass limit was missed with no contention. The case needs the two
channels on alternate ``aclk`` edges, which a hold of one dfi clock for an
odd number of cycles gives. The RTL and bench changes are the patches
``eco/rrm_queues_2_4.patch`` and ``eco/rrm_tb_2_4.patch``.

This run kept the builds of releases 2.1 and 2.2, whose stage inputs had
not changed, and ran the edit of release 2.3 again with its script under
its new name, which gave release 2.3's DEF and netlist byte for byte. It
then built the ECO of release 2.4 (``make ready-gds``), ran its own checks
and its sign-off with ``--record``.

The fault on release 2.3
------------------------

The new run ``missed_match`` builds the reported case in three pairs of
queues with each channel held in turn. Counting ``aclk`` edges from the
capture of beat 4 of ``desc_id`` 0x78, with ``dfi_clk1`` held:

.. list-table::
   :header-rows: 1

   * - Beat
     - Captured at edge
     - Offered after edge, release 2.3
     - Offered after edge, release 2.4
   * - 0x78 beat 0
     - -5
     - 1
     - 1
   * - 0x78 beat 1
     - -3
     - 3
     - 3
   * - 0x78 beat 2
     - -8
     - 4
     - 4
   * - 0x7D beat 0
     - -1
     - 5
     - 5
   * - 0x78 beat 3
     - -6
     - 6
     - 6
   * - 0x7D beat 1
     - 1
     - 7
     - 7
   * - 0x78 beat 4
     - 0
     - 9 (idle after 8)
     - 8
   * - 0x78 beat 5
     - 2
     - 10
     - 9

On release 2.3 the run fails 9 times: beat 4 in each of the six cases,
and three lower halves in its 3,000 cycles of random traffic on alternate
edges (beat 2 of a 12-beat burst, beat 12 of a 16-beat burst and beat 2 of
a 4-beat burst), each offered 9 cycles after its capture with
``axi_rvalid`` low in the cycle before. The other eleven runs pass there.

.. code-block:: text

   BENCH FAIL: cycle 59045: missed_match queue 8 and 13, channel 1 held: beat 4 of burst 2037 (id 78, 6 beats, ctx 0) captured on edge 0 and offered after edge 9, past its limit 6 with no contention: axi_rvalid low after edge 8
   BENCH FAIL: cycle 62332: missed_match random: beat 2 of burst 2095 (id 5c, 12 beats, ctx 9) captured on edge 59480 and offered after edge 59489, past its limit 59486 with no contention: axi_rvalid low after edge 59488
   BENCH FAIL: 9 errors

On release 2.4 all twelve runs pass. Beat 4 is offered after edge 8, 2
cycles past its limit with the R channel busy in both, and the random part
checks 1,395 beats deliverable at their capture, 703 of them late and
each with contention. Throughput stays 100.00% in ``workload``,
``single_id`` and ``sixteen_ids``, 6,000 beats in 6,000 cycles each, on
both releases.

The first maps and the proof
----------------------------

The first map added the waiting term, ``ready_q`` AND NOT ``lost_q`` AND
NOT grant, without the synchronous reset, which the RTL applies ahead of
it. The proof of the ECO netlist against the patched RTL ended NOT
EQUIVALENT, and sign-off's ``equiv`` found 17 of 12,976 registers' next
states different: every queue's ``ready_q``, since a waiting head stayed
ready through ``aresetn``, and the ``lost_q`` of queue 11. The map now
finds the queues' reset too and gates the term with it in an ``AO21``.

The next proof ended undecided on the ``ready_q`` and ``lost_q`` of queue
11. Its grant net, ``_050187_``, matched the grant on 1,024 random states of
the round-robin registers but is not the grant: a solver finds a state
where they differ. The map now proves each net it takes equal to the
grant, or to the reset, in every state, and passes over the ones it cannot
prove. Queue 11 takes ``_050549_`` instead:

.. code-block:: text

   eco_ready: queue 11: _050187_ matches the grant on the patterns but is not proved equal
   eco_ready: queue 11: grant on _050549_, proved, 3 nets match on the patterns

With that map the proof passed in about a minute, and sign-off's
``equiv`` passed.

The final ECO
-------------

The flow stages of release 2.4 took about 3 minutes on 8 threads.

.. code-block:: text

   eco_ready: wrote build/rrm_ready/eco_map.txt (480 edits, 80 new cells)
   eco_edit: 80 cells added, 184 nets changed
   eco_edit: 0 buffers on the new nets
   eco_edit: func_SS   setup    -62.1 ps  hold     12.6 ps
   eco_repair: 103 cells swapped to SLVT
   eco_repair: 0 hold buffers
   eco_repair: func_SS   setup     54.9 ps  hold     12.6 ps
   eco_repair: func_FF   setup    198.4 ps  hold      5.3 ps
   eco_timing: every scene meets setup and hold
   final: func_SS   setup     53.8 ps  hold     12.6 ps
   final: 66195 cells, 10174.6 um2, LVT 4856, SLVT 1870 (2.8%), RVT 59469

After the edit the worst path ran from a queue's ``ready_q`` through the
round-robin into another queue's ``lost_q``, the old ``AOI221`` and the new
``OA21``, at -28.9 ps in the first map and -62.1 ps with the reset term;
the swaps moved the slowest cells of such paths to SLVT until the flow's
slack reached the 55 ps margin. 80 cells were added, none removed, no spare
cell used, and no hold buffer needed. The router gave the 80 new nets
their wires and new wires to 407 existing ones: the 104 whose pins changed
and 303 others, two ``aclk`` leaf nets and wires on M6 and M7 among them.
The DEFs and netlists of releases 2.1 to 2.3 in the build were those of
runs 38 to 42 byte for byte.

.. image:: ../doc/images/eco_ready.png
   :width: 480
   :alt: Changed cells (yellow) and wires (cyan) of release 2.4

Sign-off
--------

A first whole sign-off on the layout, with the bench of release 2.3,
passed every check but ``record``. The record run, ``make
ready-signoff-run SIGNOFF_FLAGS=--record`` on the layout of commit
``8a10ca8`` with the bench of release 2.4, wrote the rows of
``rrm_ready`` in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  slack        36 of 36 items passed, 607 s
   PASS  bench        19 of 19 items passed, 910 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  gatesim      24 of 24 items passed, 1552 s
   PASS  mutants      2 of 2 items passed, 1789 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS rrm_ready: 30 passed; not applicable: antenna, levels, faults, record

Setup slack 66.3 ps at SS and hold slack 4.2 ps at FF, both on paths of
the base layout, the hold on a scan hop in queue 1; 80 cells added, none
removed or moved, 103 resized (the threshold swaps) and 487 nets routed
again; mutants 26 of 30 and 16 of 20, one more proved to change no
output; static drop 0.88%; standard-cell power on the workload 15.310 mW.
The gate-level runs of the bench, ``missed_match`` among them, pass on the
ECO netlist. The mutant ``lost_q`` held at 0 in the new term of queue 14
survives; it changes next states only in unreachable states
(Verification, section Mutants).

Own checks
----------

``make ready-checks``, ``ready-equiv``, ``ready-equiv-bad``,
``ready-map-bad``, ``ready-timing-bad``, ``ready-handoff-sdc``,
``ready-model-changes`` and ``ready-check-views`` on the same layout:

.. code-block:: text

   check_spares: PASS no stray spares
   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.40% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.8% of 66195 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.625 mW at idle, limit 11.494 mW
   equiv: passed
   ready-equiv-bad: refused as expected
   ready-map-bad: refused as expected
   ready-timing-bad: refused as expected
   ready-handoff-sdc: no hand-off exception in the functional SDC of any corner
   ready-handoff-sdc: the SDC of release 2.2 was refused as expected
   check_views: PASS func setup: sign-off 66.3, flow constraints 53.8 (-12.5, allowed 18.7), hand-off constraints 45.5 (-20.7)
   check_views: PASS func hold: sign-off 4.2, flow constraints 5.3 (+1.1, allowed 18.7), hand-off constraints 5.3 (+1.1)
   check-views: passed
   check-views-bad: refused as expected

Every own check's bad input was refused. ``ready-equiv-bad``, the ECO
netlist against the RTL of release 2.3, ended with no answer (exit 2)
rather than a difference, which the target counts as a refusal. The clock
check gives at SS an insertion delay of 318.3 ps in functional mode and
341.6 ps in shift mode (``aclk``), and a skew of at most 43.7 ps
(``dfi_clk1``). Against release 2.3 the timing model moves by at most 2.8
ps at SS (``desc_slot0[4]``), 2.8 ps at TT and 3.1 ps at FF, and the
minimum period of ``aclk`` by 0.6 ps at SS.

Not checked
-----------

The bench does not drive channel resets, ``aresetn``, scan shift or a stop
of both dfi clocks while the channels capture on alternate edges, and its
random part on alternate edges runs once. The bench's second clause of
contention is read as written, which excuses most late beats under heavy
traffic (Verification, section Release 2.4 runs).
