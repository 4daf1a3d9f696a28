Run 41: release 2.3, the second match of a hand-off and the same-edge hold
==========================================================================

Release 2.3 mends three faults of release 2.2 as one ECO on its routed
layout: a beat handed off in the same cycle as the beat before it, or as a
beat of another queue, missed the bypass and waited for its chunk; the
assertions ``a_handoff_phase`` and ``a_read_after_write`` fired in scan
shift when a functional input changed; and the functional constraints moved
the hold check of the hand-off registers back by one ``aclk`` period, which
is untrue for the first return after a hold of a dfi clock for an odd
number of ``aclk`` cycles. The RTL, bench and constraint changes are the
patches ``eco/rrm_queues.patch``, ``eco/rrm_assertions.patch``,
``eco/rrm_tb_2_3.patch`` and ``eco/rrm_func_sdc.patch``.

This run built releases 2.1 and 2.2 again with the commit's flow, which
gave their released DEFs and netlists byte for byte, then the ECO of
release 2.3 (``make bypass-gds``), its own checks and its sign-off with
``--record``.

The faults on release 2.2
-------------------------

On the RTL of release 2.2 the patched bench fails both new runs. In the
case of the fault report (``desc_id`` 0x42, 4 beats, chunk 0 on channel 0
and chunk 1 on channel 1), ``paired_handoff`` reads, counting ``aclk``
edges from the capture of beat 0:

.. list-table::
   :header-rows: 1

   * - Beat
     - Captured at edge
     - Offered after edge, release 2.2
     - Offered after edge, release 2.3
   * - 0
     - 0
     - 6
     - 6
   * - 1
     - 2
     - 8
     - 8
   * - 2
     - 2
     - 11 (idle after 9 and 10)
     - 9
   * - 3
     - 4
     - 12
     - 10

Its other cases fail the same way on release 2.2: the losing queue of two
that hand off together offers its beat 9 cycles after the capture, and the
1-beat burst behind a burst whose last beat waits for its slice read 9
cycles after. ``shift_inputs`` fails 579 times on ``a_handoff_phase``, the
first at the second shift cycle, and 6 times on ``a_read_after_write`` in
its third pass. On the patched RTL both pass, and so do the twelve runs of
release 2.2.

On the layout of release 2.2, the functional constraints without the two
hold exceptions give the hand-off paths these hold slacks (flow extraction,
worst of 282 ends per channel):

.. list-table::
   :header-rows: 1

   * - Corner
     - Channel 0
     - Channel 1
   * - SS
     - 36.0 ps
     - 54.5 ps
   * - TT
     - 11.5 ps
     - 27.6 ps
   * - FF
     - -4.7 ps, 2 ends under 5 ps
     - 5.1 ps

The worst, ``u_ingress0.capture_data[51]`` into ``handoff_data[51]`` at
FF, comes from the hand-off gate's clock arriving 44 ps after the capture
register's.

The first ECO and its setup miss
--------------------------------

The first map put the new terms after the old next states of the bypass
flops and ORed them into ``ready_q`` and ``lost_q`` through an ``AO22``, an
inverter and an ``OR2`` or ``AND2``, all RVT and placed beside the queue
flops. After routing, setup at SS missed by 149.8 ps, on
``u_ingress1.handoff_beat`` through the tag compare into
``u_queues.g_queue[7].lost_q``:

.. code-block:: text

     2    0.7   19.8   31.1 1000.8 ^ _096561_/Y (AO32x1_ASAP7_75t_L)
     1    6.7   60.9   51.2 1062.4 v _096564_/Y (AO221x1_ASAP7_75t_SL)
     2   13.3  169.7   92.7 1155.1 ^ _096565_/Y (INVx1_ASAP7_75t_L)
     2    2.8   51.1   85.5 1240.6 ^ eco_queue_7_written_ao/Y (AO22x1_ASAP7_75t_R)
     1    2.4   36.7   33.9 1274.5 v eco_queue_7_written_inv/Y (INVx1_ASAP7_75t_R)
     1    0.7   12.0   39.7 1314.2 v eco_queue_7_lost_and/Y (AND2x2_ASAP7_75t_R)
                            -149.8   slack (VIOLATED)

The bypass next states of release 2.2 arrive about 1,060 ps into the cycle
at SS, with 60 to 130 ps to spare, and their ``INVx1`` drivers took the new
gates' pins across the queue. The map was changed to one complex gate per
flop, an SLVT ``AO221`` into ``ready_q`` and an ``INV`` and SLVT ``AOI221``
into ``lost_q``, placed between the bypass flops' drivers and the queue
flops, which left -50.9 ps. The repair's own threshold swaps found no
candidate on this library, so ``flow/eco_repair.tcl`` swaps the slowest
cell that is not SLVT on the worst path, one at a time, to
``ECO_SETUP_MARGIN``. With a margin of 20 ps, 19 swaps gave 20.3 ps, and
that layout passed the whole sign-off but for the bench's clock period and
one mutant (below), with a setup slack of 38.6 ps. Its hand-off views,
though, missed ``check-views``:

.. code-block:: text

   check_views: MISS func setup: sign-off 38.6, flow constraints 19.7 (-18.9, allowed 18.7), hand-off constraints 19.7 (-18.9)

Sign-off's worst paths were the same ECO paths as the flow's, which reads
them about 19 ps slower, against about 9 ps on the base layout's worst
paths (57.1 against 66.3 ps). The margin was raised to 55 ps, near the base
layout's worst: 96 swaps gave 55.4 ps, and the worst path of the hand-off
views is the base layout's again.

Two more faults of the first map were found on its layout and mended in the
map: moving every tag pin of the valid trees left two buffers of the trees
with no load, so a buffer whose whole tree serves the matches now moves as
one pin; and the supply pins of the new cells and the fill stayed open,
since the layout of release 2.2 comes from DEF without global connection
rules, so the ECO sets them again.

The proof of the ECO netlist against the patched RTL first ended
undecided, with 32 compare points open, the bypass flops of the sixteen
queues. With the two spare flops named after the registers they hold it
passed in 14 s, and it fails again with the names swapped. The netlist
is the same either way; the checker pairs a new register with a
flip-flop by name alone.

The final ECO
-------------

The flow stages of release 2.3 took about 4 minutes on 8 threads.

.. code-block:: text

   eco_bypass: channel 0: 5 pins move to the match flag, centre at (79.3, 56.4) um
   eco_bypass: channel 0: seen flag in spare_15_SDFHx1_2, 8.5 um from the centre
   eco_bypass: channel 1: 19 pins move to the match flag, centre at (93.6, 58.4) um
   eco_bypass: channel 1: seen flag in spare_16_SDFHx1_2, 7.5 um from the centre
   eco_bypass: 88 cells added, 163 nets changed
   eco_bypass: 9 buffers on the new nets
   eco_bypass: func_SS   setup    -49.8 ps  hold     12.6 ps
   eco_repair: 96 cells swapped to SLVT
   eco_repair: 3 hold buffers
   eco_repair: func_SS   setup     55.4 ps  hold     12.6 ps
   eco_repair: func_FF   setup    198.5 ps  hold      5.2 ps
   eco_timing: every scene meets setup and hold
   final: func_SS   setup     54.4 ps  hold     12.6 ps
   final: 66115 cells, 10166.6 um2, LVT 4882, SLVT 1702 (2.6%), RVT 59531

The three hold buffers stand before the D pins of
``u_ingress0.handoff_data[51]`` and ``[38]`` and
``u_ingress1.handoff_data[52]``. 100 cells were added (88 gates, 9
buffers, 3 hold buffers), none removed, and two spare flops wired in. The
router gave 100 new nets and new wires to 353 existing ones: the 78 whose
pins changed and 275 others, two ``aclk`` leaf nets and wires on M6 and M7
among them. The DEFs and netlists of releases 2.1 and 2.2 were those of
runs 38 to 40 byte for byte.

.. image:: ../doc/images/eco_bypass.png
   :width: 480
   :alt: Changed cells (yellow) and wires (cyan) of release 2.3

Sign-off
--------

The first whole sign-off of release 2.3 failed ``design`` on 14 bench
entries, two more than a configuration may list, and ``frozen`` on its
exception for the fill, which matched no change: sign-off does not count
fill. The new runs joined the entries of ``latency`` and ``alloc_wait``,
and the exception went. The next failed ``bench`` on the period of
``scan_clk``, which ``shift_inputs`` clocks at 10 ns while the design
description gave none, and ``mutants`` with 25 of 30: mutant 1, bypass
enable held at 1 in the new match of queue 14, survived, since the
``latency`` run disabled the bypass only for bursts of queues 1 to 9. The
description now gives 10 ns, and the ``latency`` run sends an in-order
burst through every queue with the bypass off; the same edit applied to a
copy of the RTL fails it on ``BYPASS_BEATS``.

The record run, ``signoff run signoff/rrm_bypass.toml --record`` on the
layout of commit ``9bd3c6e``, wrote the rows of ``rrm_bypass`` in
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  bench        19 of 19 items passed, 997 s
   PASS  gatesim      24 of 24 items passed, 1917 s
   PASS  drc          3 of 3 items passed, 1929 s
   PASS  mutants      2 of 2 items passed, 2159 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS rrm_bypass: 30 passed; not applicable: antenna, levels, faults, record

Setup slack 65.6 ps at SS and hold slack 3.9 ps at FF, both on paths of
the base layout; 100 cells added, none removed or moved, 96 resized (the
threshold swaps) and 451 nets routed again; mutants 26 of 30 and 17 of 20;
static drop 0.88%; standard-cell power on the workload 15.394 mW. The
gate-level runs of the bench, ``paired_handoff`` and ``shift_inputs``
among them, pass on the ECO netlist.

Own checks
----------

``make bypass-checks``, ``bypass-equiv``, ``bypass-equiv-bad``,
``bypass-map-bad``, ``bypass-timing-bad``, ``bypass-handoff-sdc`` and
``bypass-check-views`` on the same layout:

.. code-block:: text

   check_spares: 8 spares used by the ECO in build/rrm_bypass/spares_used.txt
   check_spares: 3 passed, 0 failed
   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.40% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.6% of 66115 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.622 mW at idle, limit 11.494 mW
   equiv: passed
   bypass-equiv-bad: refused as expected
   bypass-map-bad: refused as expected
   bypass-timing-bad: refused as expected
   bypass-handoff-sdc: no hand-off exception in the functional SDC of any corner
   bypass-handoff-sdc: the SDC of release 2.2 was refused as expected
   check_views: PASS func setup: sign-off 65.6, flow constraints 54.4 (-11.1, allowed 18.7), hand-off constraints 45.2 (-20.4)
   check_views: PASS func hold: sign-off 3.9, flow constraints 5.2 (+1.3, allowed 18.7), hand-off constraints 5.2 (+1.3)
   check-views: passed
   check-views-bad: refused as expected

Every own check's bad input was refused. The clock check gives at SS an
insertion delay of 318.2 ps in functional mode and 341.5 ps in shift mode
(``aclk``), and a skew of at most 43.7 ps (``dfi_clk1``), the figures of
release 2.1 within 0.1 ps. Against release 2.2 the timing model moves by
at most 6.4 ps at SS (``axi_rdata[113]``), 3.9 ps at TT and 3.2 ps at FF.
