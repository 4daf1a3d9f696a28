Run 35: tests for the surviving mutants, and the release 2.2 bench
===================================================================

The testbench was unlocked for releases 2.1 and 2.2, so the survivors of
the release 2.0 draw could be answered with tests. All runs in this
record are on the RTL of release 2.0, except where the ECO configuration
is named. The RTL was not changed.

Survivors before
----------------

``signoff run signoff/rrm.toml --only mutants -j 4`` with the bench and runs of
commit ``cf9ddf6`` (those of release 2.0) caught 26 of 30 over all
modules and 16 of 20 in control logic. It named eight survivors:

.. code-block:: text

   note: survivor 5 (all): rtl/rrm_channel_ingress.sv:105: u_ingress0.reset_sample inverted
   note: survivor 8 (all): rtl/rrm_clock_gate.sv:12: ... test_enable inverted at pin SE of u_queues.g_queue[9].g_part[1].u_next_gate.u_cell
   note: survivor 18 (all): rtl/rrm_order_queues.sv:364: u_queues.g_queue[4].beat_q[1] inverted in 'beat_q != 6'd0', in the logic of u_queues.g_queue[4].head_enable
   note: survivor 24 (all): rtl/rrm_order_queues.sv:346: '!keep_head' stuck at 1, in the logic of u_queues.g_queue[9].next_d
   note: survivor 94 (control): rtl/rrm_order_queues.sv:365: 'alloc_burst.beats == 6'd0' stuck at 1 in 'last_q != (alloc_burst.beats == 6'd0)', in the logic of u_queues.g_queue[2].head_enable
   note: survivor 95 (control): rtl/rrm_order_queues.sv:451: u_queues.g_queue[1].beat_next_q[1] stuck at 0 as the condition of 'head_q.map[beat_next_q[5:1]]', in the logic of u_queues.g_queue[1].ready_advanced
   note: survivor 101 (control): rtl/rrm_beat_selector.sv:141: u_selector.take_slice[0] stuck at 1 as the condition of 'if (take_slice[channel]) begin', ...
   note: survivor 102 (control): rtl/rrm_csr.sv:242: 'serve_state == SERVE_IDLE && request_synced' inverted as the condition of 'answer_data <= selected;', ...

Mutant 29 (bit 0 of queue 4's next entry stuck at 0) was caught only by
``+test=reset_dfi +seed=2``, a seed chosen in run 33 because it happened
to reset channel 0 at the right moment.

Tests added
-----------

Mutant 95 reads the channel of the wrong chunk when queue 1's head steps
from beat 1 to beat 2. It only matters when chunk 0 was cut off by a
channel reset and chunk 1, on the other channel, has not arrived. The
head then offers beat 2 as lost before its data is there. Mutant 29 drops
the lost flag of a burst that waits in the next entry while the reset
comes, so that burst waits for ever once it reaches the head.

The new test ``entry_resets`` builds both states on purpose, in every
queue and for each channel. Four parked bursts of one queue are allocated:
a head with chunk 0 on the channel and chunk 1 on the other, and three
bursts on the channel, which take the next and third entries and the list.
The channel is reset for four dfi cycles, the head's two cut-off beats
must leave alone, and only then is chunk 1 returned. It took the place of
``+test=reset_dfi +seed=2`` in the list, so the bench still has twelve
runs. Switched on in a build of the sign-off's mutant sources, mutant 29
stops queue 4 (``traffic still open after 400 cycles``) and mutant 95
sends beat 2 early:

.. code-block:: text

   BENCH FAIL: cycle 354: beat 2 of burst 8 (id 01, 4 beats, ctx 0) left before it arrived
   BENCH FAIL: cycle 377: entry_resets, queue 1, dfi_rst0_n: 12 beats left before chunk 1 of the head was returned, expected 2

``reset_dfi`` failed its own stimulus check at seeds 6, 7, 12 and 18 with
no fault in the block. It now adds a parked burst where the seed's traffic
leaves no read in the controller, and a burst issued long after the reset
where it leaves none in the splitter. At seed 1, the run in the list, the
traffic meets both, so that run is unchanged. Seeds 1 to 24 all pass,
in the sign-off's build and in the four-state simulator.

The other seven survivors have no test. Verification, section Mutants,
gives the reason for each. The bench cannot assert on the internal
invariants that four of them would break, because the sign-off does not
let it reach inside ``dut``.

Results
-------

``signoff run signoff/rrm.toml --only lock,design,bench`` passed with the
new runs, which took 9.9 s together (``latency`` 2.3 s, ``entry_resets``
0.2 s). ``--only mutants,coverage -j 4`` then gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 558 s
   lines 99.661 % (at least 90), 588 of 590 covered
   branches 96.429 % (at least 90), 216 of 224 covered

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (bench of release 2.0)
     - After (run 35)
     - Bar
   * - All modules
     - 26 of 30
     - 26 of 30
     - 26
   * - Control logic
     - 16 of 20
     - 17 of 20
     - 14

The all-modules figure does not move, because mutant 29 was already caught
by the seed that ``entry_resets`` replaced. The twelve runs also pass in
the four-state simulator.

Release 2.2 bench
-----------------

``eco/rrm_tb.patch`` gives the model ``IDENT`` version 0x03 and ``STATUS``
bit 12, and adds ``freeze_status`` to the ``registers`` entry. Both patches
were applied to a copy of ``rtl/`` and ``tb/``, and a scratch copy of the
sign-off configuration pointed at it. ``--only design,bench`` passed there,
with all twelve runs, and so did the twelve runs in the four-state
simulator. With the patched bench on the RTL of release 2.0 every run
failed, first on ``IDENT``:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 91 s
   fail run/test=workload: BENCH FAIL: cycle 201: IDENT = 0x524d023f

The bit 12 checks were seen to fail on their own as well. On the release
2.0 RTL ``freeze_status`` reports ``STATUS bit 12 = 0, expected 1`` at the
first write of the freeze, and on a copy of the patched RTL with bit 12
tied to 1 it reports ``STATUS bit 12 = 1, expected 0`` with the freeze off.

The mutants of the ECO configuration, from the same scratch configuration,
gave 26 of 30 over all modules and 17 of 20 in control logic, with the
same seven survivors. The draw is that of release 2.0, and no mutant falls
on the new bit.

Not checked
-----------

- The bench cannot tell bit 12 taken after the synchroniser from bit 2 of
  ``CONTROL`` itself, because no ``STATUS`` read takes its word within four
  ``aclk`` cycles of a write at a ``reg_clk`` of 10 ns.
- Gate-level simulation of the new runs was not part of this run.
- The ECO configuration in ``eco/design.json`` points at
  ``build/rrm_eco``. It was tested through the scratch copy, not through
  those files.
