Run 23: the whole sign-off with the record, then the release run
================================================================

Run 21 left ``runs/signoff.csv`` without the five figures of the timing
audit, because the audit ran past its time-out. This run repeats the whole
sign-off with ``--record`` and ``patience = 3``, then makes the release run
on the file it wrote. Nothing in the RTL, the constraints or the flow
changed since run 21.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``13628aa``, with an empty build folder, took 101 minutes: 12 minutes from
synthesis to GDS and 89 minutes of sign-off. The rebuilt layout equals run
21's byte for byte (``6_final.def`` and the synthesised netlist have the
same SHA-256 sums), so every figure of run 21 stands for this layout too.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5324 s
   PASS  clocks       19 of 19 items passed, 5324 s
   PASS  constrained  19 of 19 items passed, 5324 s
   PASS  sdc          24 of 24 items passed, 5326 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/listed: nothing fails under the pending row rrm:record:listed: remove the row
           note: 22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rrm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   figures: ... timed_endpoints=53138 exceptions=15 excepted_endpoints=1200 max_delays_ns=12.811 multicycles=1

The timing audit finished in about 89 minutes, within the three hours that
``patience = 3`` allows, and the four checks that read it passed. The only
failure was the pending row for the missing figures, which the run itself
had made stale. ``runs/signoff.csv`` from this run was committed and the row
removed in ``58132a0``.

On the same build, ``make checks checks-bad`` and ``make handoff
check-views check-views-bad`` then passed, and every bad input was refused:

.. code-block:: text

   check_clocks: func SS/TT/FF and shift SS/TT/FF: PASS
   check_hold_buffers: PASS, hold buffers take 2.19% of the standard-cell area, limit 8.00%
   check_vt: PASS, SLVT share 1.8% of 60406 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check_views: PASS func hold: sign-off 4.2, flow constraints 5.2 (+1.1, allowed 18.7), hand-off constraints 5.2 (+1.1)
   check-views: passed
   check-views-bad: refused as expected

Sign-off's own clock figures, which run 21 did not reach, are means over
the registers of each tree: the latest mean arrival is 300.4 ps
(``scan_clk`` in shift mode at SS; 275.2 ps for ``dfi_clk0`` in
functional mode), the clock skew 31.2 ps, the port skew 19.2 ps and the
clock-pin slew 31.9 ps at TT.

Worst hold path
---------------

Sign-off's worst hold slack, 4.2 ps at FF, is the same path in both modes:
a scan hop from ``u_queues.g_queue[14].next_q[29]`` (QN) to the SI pin of
``u_queues.g_queue[13].next_q[92]``, inside the ``aclk`` tree. The capture
register's clock arrives 31.4 ps after the launch's, of which 12.3 ps is
common-path credit. The next four paths are scan hops in the queues too,
within 0.5 ps. The worst channel input in shift mode at FF
(``ch0_data[226]``) keeps 7.2 ps, and 79.1 ps in functional mode. The
records of run 21 named the channel 0 inputs as the worst hold path; that
was wrong, and this sign-off report corrects it.

The flow repairs hold to a margin of 5 ps, and its own timing gives 5.2 ps
as its worst hold slack at FF. A top that times the block flat may see internal hold up
to a few picoseconds worse than the block alone, so the margin left is
small (listed under Open items in the README).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
``58132a0``, with an empty build folder, took 105 minutes: 12 of them
from synthesis to GDS, 90 of sign-off and 2 of the own checks. The layout
again equals run 21's byte for byte. The figures lie within 2% of the file
that the record run wrote, and every check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3678 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4104 s
   PASS  constrained  19 of 19 items passed, 5445 s
   PASS  exceptions   3 of 3 items passed, 5445 s
   PASS  clocks       19 of 19 items passed, 5445 s
   PASS  sdc          24 of 24 items passed, 5447 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` then ran the project's own checks and their bad inputs in
the same build, and all passed:

.. code-block:: text

   check_clocks: func SS/TT/FF and shift SS/TT/FF: PASS
   check_hold_buffers: PASS, hold buffers take 2.19% of the standard-cell area, limit 8.00%
   check_vt: PASS, SLVT share 1.8% of 60406 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-clocks-bad, check-hold-buffers-bad, check-vt-bad, check-xprop-bad, check-scan-bad: refused as expected

The mutant check drew the same four survivors as run 21 (Verification,
section Mutants).

Record run on the release commit
--------------------------------

Beside the release run, ``make signoff SIGNOFF_FLAGS=--record`` ran once
more on another clean checkout of ``58132a0``, with an empty build folder,
in 111 minutes (the two runs shared the machine). With the pending row
gone it signed off, the project's own checks and their bad inputs passed
in the same run, and the ``runs/signoff.csv`` it wrote equals the
committed file:

.. code-block:: text

   PASS  clocks       19 of 19 items passed, 5807 s
   PASS  sdc          24 of 24 items passed, 5809 s
   SIGNOFF PASS rrm: 29 passed; not applicable: frozen, antenna, levels, faults, record

A ``--record`` run does not judge the record, so it counts one check fewer
than the release run.

Further DRC draws
-----------------

Sign-off's DRC checks 50 of the die's 247 windows of 10 um on each run.
Two more draws on the release build, ``signoff run signoff/rrm.toml --only
drc --seed 2`` and ``--seed 3``, each with its own output folder, passed in
15 minutes each, with no marker beyond the stock rules. How far the three
draws overlap was not worked out, so at least 50 and at most 150 of the 247
windows have been checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 907 s      (seed 2)
   PASS  drc          3 of 3 items passed, 927 s      (seed 3)
