Verification
============

The block is verified at its ports by one self-checking testbench
(``tb/rrm_tb.sv``), written from the interface specification, and a
reference model of its transactions (``tb/rrm_ref_model.sv``). The bench
models the address splitter and both channel controllers
(``tb/rrm_agents.sv``), drives an AXI R sink with programmable
``axi_rready`` patterns and a register-port master, and checks every beat
against the model: per-queue order, data, RID, RRESP, RLAST, no lost or
repeated beat, allocations that never overlap a live slot or context,
exact ``desc_slotc`` values, R outputs stable under back-pressure,
register values, and that no port accepts a transfer while the logic
behind it is in reset. RTL assertions cover what the ports cannot show:
the hand-off registers never load on an ``aclk`` edge that coincides with
a dfi edge, no slice word is read before its write, and at most one beat
lands on the output stage in a cycle.

Runs
----

Each run is one entry of the bench's plusargs. The sign-off allows at most
twelve, so ``backpressure`` runs two tests in turn, and an entry may name
several tests, separated by commas, that run one after the other in one
simulation (``+test=registers,back_to_back``). Since release 2.0,
``odd_wrap`` and ``errors`` share one entry. Run 35 gave the second seed of
``reset_dfi`` to ``entry_resets``.
The twelve runs took 9.9 s together in the sign-off's bench build in
run 35, ``latency`` the longest at 2.3 s. The runs of release 2.0 also
passed in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Run
     - What it does
     - Covers
     - What it checks
   * - ``workload``
     - Builds a backlog with ``axi_rready`` tied to the deliverable count,
       then keeps ``axi_rready`` high for a 6,000-cycle window. Bursts of
       2 to 16 beats on four queues, interleaved maps, returns out of
       order, at most 16 chunks outstanding per channel.
     - R2, S5
     - The whole R stream against the model, ``FIGURE throughput_pct``,
       the cycles with no deliverable beat, and the power window
   * - ``single_id``
     - One ID (0x3C) with 2-beat bursts whose chunks alternate between the
       channels. Each controller returns in order with a fixed latency of
       12 cycles. A backlog of 48 deliverable beats is built, then
       ``axi_rready`` stays high for a 6,000-cycle window.
     - R2, S5
     - The R stream against the model, ``FIGURE
       single_id_throughput_pct``, which must be 100.00
   * - ``sixteen_ids``
     - Sixteen IDs, one per queue, with even bursts of 2 to 64 beats and
       chunks that alternate between the channels over all bursts. Each
       controller returns any ready chunk among the next 16 it was given,
       and the descriptor source always has a descriptor ready. A backlog
       of 160 beats is built, and the 6,000-cycle window starts 2,000
       cycles after ``axi_rready`` goes high.
     - R2, S5
     - ``FIGURE sixteen_ids_throughput_pct``, which must be 100.00, and
       the cycles with no beat while a descriptor waits for ring room
       (``sixteen_ids_lost_ring_room``), for a context
       (``sixteen_ids_lost_context``), or while a beat is already
       deliverable (``sixteen_ids_lost_pipeline``)
   * - ``backpressure``
     - First queue 5 (IDs 0x25 and 0x35, later 0x4A with back-pressure),
       with chunks issued in swapped pairs and channel latencies of 14 and
       8, so slice and bypass beats of one ID take turns. Then 30 bursts of
       32 and 64 beats with chunk 0 returned last, drained with
       ``axi_rready`` low for 1, 2, 3, 4 and 60 cycles, and four
       reverse-order bursts drained from each of the sixteen queues.
     - R1, R2
     - Order per queue, RID, RLAST and data of every beat, R outputs
       stable while ``axi_rready`` is low, no beat lost or repeated, and
       one beat per cycle once a queue's bursts are deliverable
   * - ``odd_wrap``
     - 400 odd bursts of 1 to 63 beats with random maps, about 20 wraps of
       each ring.
     - R3
     - ``desc_slot0`` and ``desc_slot1`` exact across wraps, discarded
       halves, slots freed in ring order
   * - ``errors``
     - ``chN_error`` on in-order beats, on slice beats, on discarded
       halves, and on 6% of beats at random.
     - R4
     - RRESP per beat, data of error beats, ``ERROR_BEATS``
   * - ``reset_aclk``
     - ``aresetn`` with reads held by both controllers, old reads returned
       afterwards, a descriptor in the first cycle after, ``BEATS`` read
       during the reset, then two pulses within one read latency.
     - R5, S2, S3
     - Outputs low in reset, ``desc_ready`` high in the first cycle after,
       no allocation while an epoch change is pending, ``desc_epoch``,
       exact ``DROPPED0`` and ``DROPPED1``, no beat from old reads
   * - ``reset_dfi``
     - ``dfi_rst0_n`` and then ``dfi_rst1_n`` alone during traffic, with
       reads in the splitter and in the controller, stray returns during
       the reset, a held read returned in the first cycle after, and a
       descriptor waiting for the drain. Then resets of one dfi cycle on
       each channel against a one-ID stream (ID 0x3C, 2-beat bursts whose
       chunks alternate between the channels, in-order returns after 12
       cycles, ``axi_rready`` high). Eight of them fall on consecutive
       ``aclk`` cycles at the start of the stream, where bursts go straight
       into the queue entries. Eight more follow a six-cycle pause in the
       descriptors after 120 cycles at full rate, so the loader is ahead of
       the returns and the reset cuts off the chunk of a burst in its read
       and assemble stages.
       Where the traffic of the seed leaves no read of the channel in
       the controller, a parked burst is added, and where it leaves none
       in the splitter, a burst whose reads are issued only long after
       the reset. Every seed therefore meets the test's check that both
       hold reads at the reset.
     - S1, S2, R4, L1
     - SLVERR on the beats of cut-off chunks, strays ignored, exact
       ``DROPPED`` counts, epoch inverted, affected bursts drain. In the
       stream, every burst drains within 2,000 cycles, bursts allocated up
       to the edge at which the logic enters the reset leave with SLVERR,
       and the stream runs at one beat per cycle with at least five bursts
       queued before the pause.
   * - ``entry_resets``
     - In each of the sixteen queues and for each channel, four parked
       bursts of one queue: a head with chunk 0 on the channel and chunk 1
       on the other, and three bursts on the channel in the next and
       third entries and in the list. The channel is reset for four dfi
       cycles, and chunk 1 of the head is returned only 20 cycles after
       the head's first two beats have left.
     - S1, R4
     - Exactly two beats leave before chunk 1 is returned, then 12 beats
       in all, 10 with SLVERR, and every burst drains within 400 cycles
   * - ``alloc_wait``
     - Ring 0 filled with ``desc_valid`` held high, one chunk freed with the
       R channel then stopped, every context made live, one context freed.
       Then queue 7 (ID 0x27) with three bursts in its entries behind a
       parked head and a fourth in its list. The head is let go and a fifth
       burst of the same ID is offered on 14 consecutive cycles, with three
       return orders (in queue order, the listed and the new burst first,
       and 1-beat bursts ahead of a listed burst that returns last). The
       fifth burst is added before the load of the listed burst is picked,
       in its pick, read and assemble cycles, and after it lands.
     - R6, L2
     - No overlap with live slots or contexts, allocation within 40 cycles
       of exactly enough room, ``STATUS`` live count, and the order, RID,
       RLAST and data of every beat of queue 7
   * - ``registers``
     - Reset values, ``CONTROL`` bits, writes to read-only and unused
       addresses, ``STATUS`` with live bursts, counters read during traffic,
       allocation hold, bypass off and on. Then ``CONTROL`` set to 0,
       ``reg_rst_n`` during a register access while traffic runs, and an
       access in the first cycle after.
     - Register port, S2
     - ``IDENT`` as built, every register value, counters within their
       access window, hold within 4 cycles, ``BYPASS_BEATS`` unchanged
       with the bypass off, ``csr_ack`` low in reset, ``CONTROL`` back to
       1 after the reset, and traffic unaffected by it
   * - ``back_to_back``
     - Runs in the ``registers`` entry. 401 register accesses under
       traffic with error beats, then 121 with the block idle, at the
       smallest gap that the handshake allows: the port is driven on the
       falling edge of ``reg_clk``, each request rises in the first cycle
       after ``csr_ack`` is seen low and falls in the first after it is
       seen high, and 15% of the accesses wait one or two cycles more.
       ``IDENT`` and ``CONTROL`` reads, ``CONTROL`` writes read back at
       once, ``STATUS`` and counter reads, writes to read-only and unused
       addresses, and random request fields while ``csr_req`` is low.
     - Register port
     - Every read word against the model, and each of the four orders of
       a ``reg_clk`` and an ``aclk`` register met at the smallest gap
   * - ``latency``
     - Nine directed bursts one at a time (in order, reversed, chunk 0
       last, pairs, odd) with the bypass on, again after both dfi clocks
       were held low for one ``aclk`` cycle and then for two, and then with
       the bypass off. A 2-beat burst returns on the first dfi edge after
       each stop. Then a pair of bursts in every queue and on both
       channels, with the second burst returned at 15 delays around the
       last beat of the first.
     - S5
     - Bypass within 6 cycles, slice within 10 + i cycles, also on the new
       dfi phase, and R beats on the same cycles in every queue and on both
       channels
   * - ``random``
     - Twelve rounds with random latencies, reorder windows, gaps, maps,
       errors, issue delays, ``axi_rready`` patterns and ``CONTROL``
       writes, and a random channel reset, ``aresetn`` or ``reg_rst_n``.
     - All
     - Every model check, and the counters after each round

The bench's checks were each seen to fail on a deliberately faulty
behavioural stand-in of the block (24 faults, from a wrong slot to a stale
``csr_rdata``), and the watchdog fires on a stalled run.

Both throughput runs fail with ``$error`` when their window loses a single
cycle. Every cycle with ``axi_rready`` high and no beat is counted by what
held it up: a beat that was already deliverable, a descriptor held in the
input register for ring room or for a context, a descriptor held with both
present, or data not yet returned. The block sees a freed slot or context
a few cycles after the beat is accepted, so a shortage within the last
8 cycles still counts. The first four lost cycles with a deliverable beat
are printed with the queue heads that held them.

``sixteen_ids`` takes the reorder window from ``+span=N`` (16 by default),
so you can measure a wider window by hand. The controllers report the
largest number of later chunks that overtook one chunk, and the run fails
if it exceeds the window.

Release 1.1 runs
----------------

The testbench patch of release 1.1 (``eco/rrm_tb.patch``) gives the model
``IDENT`` version 0x02 and ``CONTROL`` bit 2, and adds two tests to the
``registers`` entry (``+test=registers,back_to_back,freeze,freeze_edges``).
The model counts each event as counted, left out, or in doubt: an event at
the last ``aclk`` edge before ``csr_ack`` rises for a change of the freeze,
or at one of the four edges after it, is in doubt, and a counter must read
between the counts without and with those events. Every release 1.0 run
passes on the patched copy, and ``back_to_back`` also sets and clears the
freeze at random.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Run
     - What it does
     - What it checks
   * - ``freeze``
     - Freezes under traffic with error beats, resets each channel while
       frozen, ends the freeze under traffic, then freezes with the block
       idle and passes bypass bursts. Then ``reg_rst_n`` alone and
       ``aresetn`` alone while frozen, each followed by an access in the
       first ``reg_clk`` cycle after the reset ends.
     - Two reads of all six counters equal and within the model's range,
       every counter with events in the window, the counts after the
       freeze equal to the model's less the window, ``CONTROL`` back to 1
       after ``reg_rst_n``, counters at 0 and still frozen after
       ``aresetn``, and counting resumed after each freeze
   * - ``freeze_edges``
     - Sets and clears the freeze in eight rounds while both channels drop
       a return on every dfi edge, so that drops land on the edges around
       the rise of ``csr_ack``.
     - The drop counters within the model's range at each edge, and at
       least one drop on the edge before ``csr_ack`` rises

A dropped return reaches its counter three ``aclk`` edges after its
capture, one more than a beat, so a drop at the edge before ``csr_ack``
rises can fall on either side of the freeze. ``freeze_edges`` found this
on the first draft of the specification, which put the window after the
rise alone. The specification now includes that edge.

Release 2.2 runs
----------------

The testbench patch of release 2.2 (``eco/rrm_tb.patch``) gives the model
``IDENT`` version 0x03 and ``STATUS`` bit 12, and adds the test
``freeze_status`` to the ``registers`` entry
(``+test=registers,back_to_back,freeze,freeze_edges,freeze_status``).
Every other run is that of release 2.0, and every ``STATUS`` read in them
now checks bit 12 as well. The bench takes bit 12 as the freeze that the
model holds, and accepts either value for a read whose word may have been
taken from the last ``aclk`` cycle before ``csr_ack`` rose for the change
to the fourth cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Run
     - What it does
     - What it checks
   * - ``freeze_status``
     - Sets and clears the freeze eight times with the block idle and
       reads ``STATUS`` after each write. Then, once with the freeze off
       and once with it on, resets each channel alone for 40 dfi cycles,
       then ``aresetn`` alone, then ``reg_rst_n`` alone. Ends with four
       rounds of the freeze set and cleared under traffic.
     - Bit 12 in a read started in the first ``reg_clk`` cycle after each
       write, in a read during each channel reset, in a read that waits
       through ``aresetn``, and in the first read after each reset: 1
       while frozen after a channel reset or ``aresetn``, 0 after
       ``reg_rst_n``, and the rest of ``STATUS`` against the model

On the patched RTL all twelve runs pass (run 35). On the RTL of release
2.0 every run fails on ``IDENT``, and ``freeze_status`` also fails on bit
12 from its first write of the freeze (``STATUS bit 12 = 0, expected 1``).

Release 2.3 runs
----------------

The testbench patch of release 2.3 (``eco/rrm_tb_2_3.patch``) applies after
that of release 2.2 and adds two runs, which the sign-off runs in the
entries ``+test=latency,paired_handoff`` and ``+test=alloc_wait,shift_inputs``,
so that the list keeps twelve entries. The ``latency`` run also sends a
4-beat in-order burst through each of the sixteen queues with the bypass
disabled, and ``BYPASS_BEATS`` must not change. Every other run is that of
release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it does
     - What it checks
   * - ``paired_handoff``
     - Parks the reads of each case and lets each controller go on a set
       dfi edge, so that both channels hand off a beat on the same edge.
       (a) One 4-beat burst, ``desc_id`` 0x42, chunk 0 on one channel and
       chunk 1 on the other: beat 0 on edge 0, beats 1 and 2 on edge 2,
       beat 3 on edge 4. (b) The same with the channels swapped. (c) Two
       4-beat bursts in two queues, one on each channel, both handing off
       on edges 0, 2, 4 and 6. (d) A 6-beat burst whose head reads beat 2
       from its slice while beats 3 and 4 are handed off together. (e) A
       3-beat burst split as in (a), and a 1-beat burst of the same ID
       captured on edge 4. Each case runs in queues 2, 9 and 15, with the
       channels both ways round and the dfi edges on either half of the
       ``aclk`` edges, 48 cases in all.
     - Each half is captured on its planned edge. Every beat that is
       deliverable at its capture is offered at most 6 cycles after that
       edge, or the R channel carries another beat in every cycle from
       that limit until its offer. In (a) beat 2 is offered after edge 9
       at the latest, right after beat 1. Data, response and order as in
       every run.
   * - ``shift_inputs``
     - Stops the functional clocks, raises ``test_mode`` and ``scan_en``,
       runs ``scan_clk`` at 100 MHz and holds the four resets low for 8
       shift cycles. Then three passes of 300 shift cycles with random
       ``scan_in``: ``ch0_valid`` toggling, every functional input at
       random with the resets too, and every input at random with the
       resets released. Leaves shift with the resets asserted and passes
       24 bursts.
     - No assertion fires. The bursts after shift leave with their data.

The reference model's own latency check, in every run, holds the bypass
limit only for the first of two beats of one burst that complete at the
same edge; the cases of ``paired_handoff`` check the second. On the
patched RTL both runs pass
and the twelve runs of release 2.2 still do. On the RTL of release 2.2
``paired_handoff`` fails in each of the cases (a) to (e) (in (a) beat 2 is offered after
edge 11, with ``axi_rvalid`` low after edges 9 and 10), and
``shift_inputs`` fails on ``a_handoff_phase`` at the second shift cycle
and on ``a_read_after_write`` in its third pass.

Release 2.4 runs
----------------

The testbench patch of release 2.4 (``eco/rrm_tb_2_4.patch``) applies after
that of release 2.3 and adds the run ``missed_match``, which the sign-off
runs in the entry ``+test=latency,paired_handoff,missed_match``. The bench
now clocks each channel model and sampler on the edges of its own dfi
clock, so that one clock can be held for an odd number of ``aclk`` cycles
and the two channels capture on alternate ``aclk`` edges. With both clocks
in phase, every earlier run does what it did before.

Every beat that is deliverable at the edge that captures it is judged
against the bypass limit with the whole definition of contention in the
interface description: a late beat passes if an earlier beat of its
queue, or a beat of another queue that became deliverable no later, was
offered after its limit, or if the R channel carried another beat in
every cycle from the limit until its offer. ``paired_handoff`` uses the
same check, and its verdicts are unchanged. A beat that has not left,
``axi_rready`` low after the first capture, or an R cycle that is no
longer known fails the check instead of passing it.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it does
     - What it checks
   * - ``missed_match``
     - Writes ``CONTROL`` = 0x1 and holds ``dfi_clk1`` low for one extra
       ``aclk`` cycle after two dfi edges with ``ch1_valid`` low. Two
       bursts: ``desc_id`` 0x78, 6 beats, chunk 0 on channel 0 and chunks
       1 and 2 on channel 1, and ``desc_id`` 0x7D, 2 beats on channel 0.
       Counted in ``aclk`` edges from the capture of beat 4 of 0x78,
       channel 1 captures beats 2 to 5 on edges -8, -6, 0 and 2, and
       channel 0 captures beats 0 and 1 on -5 and -3 and the other burst
       on -1 and 1. The case runs in queues 8 and 13, 2 and 7, and 15 and
       4, then with ``dfi_clk0`` held instead and the maps mirrored. After
       the first round, 3,000 cycles of random traffic in every queue, 1
       to 16 beats, with the bypass on, ``axi_rready`` high and the
       channels on alternate edges.
     - Each half is captured on its planned edge, and the two channels on
       alternate edges. Every beat deliverable at its capture meets the
       bypass limit or its contention, in the six cases and in the random
       part, which must check at least one beat. Data, response and order
       as in every run.

On the RTL of release 2.3 ``missed_match`` fails 9 times. In each of the
six cases beat 4 of the 6-beat burst is captured on edge 0 and offered
after edge 9, past its limit of 6 with ``axi_rvalid`` low after edge 8, and
in the random part three lower halves (beat 2 of a 12-beat burst, beat 12
of a 16-beat burst and beat 2 of a 4-beat burst) miss the limit with an
idle R cycle. Every other run passes there. On the patched RTL all twelve
runs pass. In the case, beat 4 is offered after edge 8, right after beat 1
of the other burst, with no idle R cycle after edge 2, and the random part
checks 1,395 beats, 703 of them late and each with contention (run 43).

The check has these weaknesses:

- The second clause is read as written: a beat of another queue that
  became deliverable no later and was offered after the limit excuses a
  late beat even when it left after that beat. In the random part this
  excuses 507 of the 703 late beats, the R channel 58 and the queue 138,
  so under heavy traffic the check bites mainly through idle R cycles. A
  stricter trial that counted the other beat only if it left first also
  passed on release 2.4 and failed 10 times on release 2.3. It is not in
  the bench.
- The random part runs once, with ``dfi_clk1`` held. With the channels on
  alternate edges, no run drives channel resets, ``aresetn``, scan shift
  or a stop of both clocks, and the slice limit is not checked there. No
  run holds a waiting head across a channel reset, ``aresetn`` or a stop
  for want of credit (design review, item R2).
- No run of release 2.4 drives the case of a burst fetched from its
  queue's list while the entries ahead of it drain (design review, item
  R1). Release 2.5 adds ``loaded_burst`` for it.
- ``a_ready_head`` only checks that a ready head is valid. A head held
  ready for a half never written would show only as a failure of
  ``a_read_after_write`` (design review, item R3).

Release 2.5 runs
----------------

The testbench patch of release 2.5 (``eco/rrm_tb_2_5.patch``) applies after
that of release 2.4 and adds the run ``loaded_burst``, which the sign-off
runs in the entry ``+test=latency,paired_handoff,missed_match,loaded_burst``.
It checks every beat deliverable at its capture against the bypass limit
with the same check and the same three clauses of contention as
``missed_match``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it does
     - What it checks
   * - ``loaded_burst``
     - Writes ``CONTROL`` = 0x1. Three 1-beat bursts of one ID, then a
       2-beat burst of the same ID, so that the 2-beat burst waits in the
       queue's list. Counted in ``aclk`` edges from the capture of the
       2-beat burst's lower half (edge 0), the first placement captures
       the short bursts on -4 (the first, on the other channel), -12 and
       -8 (the 2-beat burst's channel). The second captures them on -2,
       -4 and -6, the first and third on the other channel. Each runs in
       queues 3 and 12 with the channels swapped, first with the dfi
       clocks in phase, then with ``dfi_clk1`` held one extra ``aclk``
       cycle, where the other channel's edges move to -3, -1 and -5.
       Then 24 random placements of three to five short bursts in each
       phase, and 3,000 cycles of random traffic of mostly 1-beat bursts
       (1 to 4 beats) in one queue and in four queues, returned out of
       order within a window of four reads, in each phase.
     - Each half is captured on its planned edge. Every beat deliverable
       at its capture meets the bypass limit or its contention, in the
       cases and in both random parts, each of which must check at least
       one beat. Data, response and order as in every run.

On the RTL of release 2.4, with the bench's stop after 20 errors lifted,
``loaded_burst`` misses the bypass limit with no contention 97 times: in
the first placement in both phases (beat 0 of the 2-beat burst offered
after edge 7 with ``axi_rvalid`` low after edge 6), in the second in phase
(offered after edge 9), in 17 random placements and 68 times in the random
traffic, 63 of them in one queue. With the stop in place it fails after
20. On the patched RTL every run passes. In the first placement beat 0
is offered after edge 6 in both phases. In the second it is offered after
edge 7 in phase, right behind the last short burst, which leaves at the
limit. A cycle apart, the last short burst leaves after edge 7, past the
limit, and beat 0 follows after edge 9 with ``axi_rvalid`` low after edge
8, which the interface counts as contention. The random traffic checks
about 1,000 beats in each of its four parts, every late one with
contention (run 45).

The run has these weaknesses:

- Its random traffic uses at most four queues and bursts of at most 4
  beats. The loader serves one queue a cycle, and no run forces it to
  serve another queue in the cycle a short burst needs it.
- The second clause of contention is read as written, as in
  ``missed_match``.

Counterexamples of the protocol models
--------------------------------------

Each counterexample of the protocol models is a directed sequence inside
one of the runs: a return during ``aresetn`` and a channel reset inside
``aresetn`` in ``reset_aclk``, two pulses of ``dfi_rst1_n`` with a read held
in the splitter in ``reset_dfi``, one- and three-beat bursts with immediate
context reuse in ``odd_wrap``, and a beat held under back-pressure while a
descriptor waits for its context in ``alloc_wait``. On a copy of the RTL
without the pending drop, the second and third sequences fail on their
``DROPPED`` counts. The first does not, because a return during
``aresetn`` never reaches a context and the counters are held cleared, so
the pending drop changes nothing visible at the ports there.

Results
-------

With the bench of commit e5e13df on the RTL of commit 8c7df49 ("Hold
three bursts a queue and keep two loads in flight"), all twelve runs pass.
The bench runs gave these figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Value
   * - ``workload``
     - ``throughput_pct``
     - 100.00
   * - ``single_id``
     - ``single_id_throughput_pct``
     - 100.00
   * - ``sixteen_ids``
     - ``sixteen_ids_throughput_pct``
     - 100.00
   * - ``sixteen_ids``
     - ``sixteen_ids_lost_ring_room``, ``_lost_context``, ``_lost_pipeline``
     - 0, 0, 0

On the RTL of commit b32f7f0, before the three-entry order queues, the
loader took three cycles and held one entry behind the head. There
``single_id`` gave 66.67 (4,000 beats in 6,000 cycles), and every lost
cycle had a deliverable beat waiting. ``sixteen_ids`` gave 100.00 on both.

The reorder window decides whether sixteen IDs reach full rate. These are
``sixteen_ids`` runs with seed 1 on the RTL of commit 8c7df49:

.. list-table::
   :header-rows: 1

   * - ``+span``
     - Throughput (%)
     - Lost to ring room
     - Lost with a beat deliverable
   * - 16
     - 100.00
     - 0
     - 0
   * - 24
     - 99.67
     - 4
     - 15
   * - 32
     - 89.60
     - 323
     - 231
   * - 64
     - 72.80
     - 1,016
     - 531

No cycle lost with a deliverable beat had a beat waiting for more than the
10-cycle slice limit, so these losses come from ring room and return order,
not from the output pipeline.

The ``latency`` run of the same bench and RTL, in the four-state simulator,
measured the bypass at exactly 6 cycles, the limit, in all 38 bypass
checks, and the slice with at least 2 cycles to spare over 269 checks.
Every queue and channel sent its pairs of bursts on the same cycles as
queue 0 on channel 0.

How the bench reads the specification
-------------------------------------

- A chunk's lower half arrives only two cycles before its upper half, so
  it is always still pending when the slice rule starts counting. The
  bench leaves that one lower-half beat out of the precondition, and
  applies no limit to a beat queued behind earlier slice beats.
- Latency is taken as the ``aclk`` edge that launches the beat on the R
  channel minus the capture edge.
- After two ``aresetn`` pulses, old returns carry the current epoch again
  while no burst is live. The environment must not do this, but the
  bench still drives such returns and checks that no beat leaves and that
  later traffic is intact.
- The specification gives no allocation latency. The bench allows 40
  cycles once ring room, a context and no pending change are all present.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control
logic (85% and 70% must be caught). With the runs as committed, the bench
catches 28 of 30 and 18 of 20 on the RTL of release 1.0, and on the
patched copy of release 1.1 its runs catch 29 of 30 and 17 of 20 of that
configuration's own draw (the whole sign-off of both configurations in
run 24, whose survivors are those of the table below).

Three runs were extended to catch earlier survivors. ``backpressure``
drains four reverse-order bursts on each of the sixteen queues and checks
one beat per cycle once they are deliverable, and ``alloc_wait`` makes
every context hold a 64-beat burst returned in reverse order. The
``latency`` run catches two more. It sends the same pair of bursts
through every queue and on both channels, with the second burst arriving
at 15 delays around the last beat of the first, and the R beats must leave
on the same cycles each time. A queue that misses an arrival in the cycle
of a pop sends one beat a cycle late and fails. The run also holds both dfi
clocks low for one ``aclk`` cycle and then for two, and repeats the
directed cases on the new phase, so an ingress that keeps the old phase
hands beats off a cycle late and breaks the 6-cycle bypass limit. Each
of the two was applied to a copy of the RTL and seen to fail.

The survivors that remain were each applied to a copy of the RTL and
studied:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``u_ingress0.reset_sample`` inverted
     - The change detection compares two samples that are both inverted,
       so it differs only in the first two ``aclk`` cycles after power-up.
       The ingress is held in reset then, and the first release of
       ``dfi_rst0_n`` sets the phase alike in both.
   * - ``u_csr.serve_state`` bit 0 stuck at 1
     - After a request falls, the state passes through two extra cycles,
       and a request that rises in them would be answered with a stale
       word. Even at the smallest gap of ``back_to_back`` the register
       port keeps the request low for at least three ``reg_clk`` cycles
       (30 ns, 32 ``aclk`` cycles) between accesses, so only a ``reg_clk``
       faster than ``aclk`` could show it. The same timing leaves lines
       206 to 210 of ``rrm_csr.sv`` uncovered.
   * - ``u_selector.take_slice[0]`` stuck at 1
     - The read address register then loads in every cycle. It still
       loads on the same edge as the read enable, and the slice follows
       the address only while the enable is high, so every read takes the
       granted word.
   * - ``u_csr.answer_data`` load condition inverted
     - The read word then follows the counters until the answer is seen,
       which still falls inside the access window that the specification
       allows. The real fault is a bus changing at a synchroniser, which
       zero-delay simulation resolves in one cycle.
   * - ``u_ingress0.mid_next``: ``!mid_next`` stuck at 0 (release 1.1
       draw)
     - It differs only when a beat is already on the channel pins at the
       first edge after ``dfi_clk0`` was held low. The specification
       allows the clock to stop only while no return is in flight, and
       the ingress assertion on the hand-off phase fails in that case
       too.

Release 2.0 draws its own mutants from the gated RTL (run 26). With the
runs of release 1.1 the locked bench caught 16 of 20 in control logic and
25 of 30 over all modules, one short of the bar of 26 (runs 26 and 32).
Run 33 found that ``reset_dfi`` with seed 2 caught one more survivor, and
with that run in the list the locked bench caught 26 of 30 and 16 of 20
(run 34).

The testbench is not locked for releases 2.1 and 2.2, so run 35 answered
the survivors with tests. ``entry_resets`` took the place of the second
``reset_dfi`` seed and catches mutant 29 (bit 0 of queue 4's next entry,
its lost flag of channel 0, stuck at 0) and mutant 95 (bit 1 of
``beat_next_q`` stuck at 0 in the channel that queue 1's look-ahead takes
from the map). Both were seen to fail with their mutant switched on
(``+signoff_mutant=N``) in a build of the sign-off's mutant sources, and to
pass with none. With the runs of run 35 the bench catches 26 of 30 over
all modules and 17 of 20 in control logic on the RTL of release 2.0
(run 35), where the bars are 26 and 14. The ECO configuration of release
2.2, with the patched RTL and bench, draws the same 50 mutants and gives
26 of 30 and 17 of 20 (run 35).

The configuration of release 2.3 draws its own 50 mutants from the
patched RTL. Mutant 1 held bypass enable at 1 in the new match of queue
14 and survived the twelve runs, because the latency run sent traffic
with the bypass disabled through queues 1 to 9 only. That run now also
sends an in-order burst through every queue with the bypass off, and an
edit with the mutant's effect, applied to a copy of the patched RTL, fails
it on ``BYPASS_BEATS``. The bench then catches 26 of 30 and 17 of 20
(run 41). The survivors are the seven below, drawn there as mutants 5, 8,
19, 26, 94, 101 and 102.

The configuration of release 2.4 draws its own 50 mutants from its patched
RTL, and the bench catches 26 of 30 and 16 of 20, with one more in control
logic proved to change no output (run 43). The survivors are the seven
below, drawn there as mutants 5, 8, 19, 28, 94, 102 and 103, and one in
the new term, mutant 101, listed last.

The configuration of release 2.5 draws its own 50 mutants from its patched
RTL, and the bench catches 26 of 30 and 17 of 20, with one more in control
logic set aside by the sign-off's rule (run 45). The survivors are the
seven of the table below, drawn there as mutants 5, 8, 18, 28, 94, 102 and
103. Mutant 28 is the one listed as 24, and mutants 102 and 103 those
listed as 101 and 102.

No legal stimulus shows the survivors below, and the sign-off's
proofs replaced none of them. The reasons were worked out from the RTL and
were not checked by a tool. Mutants 8, 18, 24, 94 and 101 of release 2.4 change what the order
queues hold only in states that no input sequence reaches from reset. An
assertion on the internal invariant would need the bench to reach inside
``dut``, which the sign-off does not allow and the netlist runs could not
follow.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run shows it
   * - 5, ``u_ingress0.reset_sample`` inverted
     - As in release 1.1 (table above)
   * - 8, test enable inverted at the pin ``SE`` of the gate of the lower
       half of queue 9's next entry
     - The gate is then always open. In functional mode a closed gate
       always holds exactly the word that the entry would load, because
       ``lost_set`` equals its synchronised copy while ``test_mode`` is
       low. The extra loads change power and nothing else. Only with
       ``test_mode`` high, where ``lost_set`` runs ahead of its copy, could
       the gate miss a word, and the specification allows no traffic then.
   * - 18, bit 1 of ``beat_q`` inverted in the head enable of queue 4
     - An empty head always holds beat 0, because the pop that empties it
       loads beat 0. The term differs only when an empty head holds beat
       2, which no input sequence reaches.
   * - 24, ``!keep_head`` stuck at 1 in the next-entry select of queue 9
     - The select then differs only when the third entry is valid and the
       next one is not. The valid flags keep the third entry empty
       whenever the next one is, from reset on.
   * - 94, ``alloc_burst.beats == 0`` stuck at 1 in the head enable of
       queue 2
     - The term then differs only when an empty head holds the new burst's
       word with its last flag set for a burst of more than one beat.
       Every load of an empty head sets the last flag from the same word,
       and a new burst changes the word and opens the gate anyway.
   * - 101, ``u_selector.take_slice[0]`` stuck at 1
     - As in release 1.1
   * - 102, ``u_csr.answer_data`` load condition inverted
     - As in release 1.1. The bench can't require the word of the cycle
       in which the request is seen, because the specification allows any
       cycle of the access.
   * - 101 of release 2.4, ``lost_q`` stuck at 0 in the waiting term of
       queue 14
     - The term then also holds a head that is ready and lost. Such a head
       is ready only because the lost bit of its beat's channel is set,
       and that bit stays set until the head changes, which needs a grant,
       so its candidate is ready and lost by itself in every cycle that
       the term covers. Next states differ only in states that no input
       sequence reaches from reset.

The loader sweeps in ``reset_dfi`` and ``alloc_wait`` were each seen to
fail on a copy of the order queues with one fault. Without the read-stage
and the assemble-stage lost merge (case L1 of the loader review), the queue
stops in ``reset_dfi``. Without the lost bit of a burst that goes straight
into an entry, ``reset_dfi`` stops as well. Without the term that keeps a
queue from being picked in the cycle after its last pick, ``alloc_wait``
sends a listed burst twice. A list head that is not written when a burst
joins an empty list fails ten of the twelve runs. In release 2.5 that
term lets the queue be picked again with the link read in that cycle. A
copy that picks the stale list head instead fails ``alloc_wait`` and
``loaded_burst`` on order and data, and a copy that picks again when the
list holds only the burst being read fails both on ``a_ready_head``. Either lost merge alone
can be dropped without a visible change, because a reset of one dfi cycle
sets the lost bits for two ``aclk`` cycles and the other stage or the
tracker row then covers it.

Known gaps
----------

- The loader sweep of ``reset_dfi`` pulses each dfi reset for one dfi
  cycle, shorter than the four cycles that the interface specification
  asks for (section Clocks and resets), because only such a pulse meets a
  single loader stage. With a legal reset the lost bits stay set for eight
  ``aclk`` cycles, and the loader's lost merges cannot be told apart at
  the ports. The run checks the same outcome as for a legal reset.
- Dropping the read-stage lost merge alone, or the assemble-stage merge
  alone, is not visible at the ports for any reset that the block can see.

- The scan path is not exercised by the bench. ``scan_clk`` stays low and
  ``test_mode`` is 0. The scan shift simulation covers the chains.
- Latency is checked only in the directed, uncontended cases of
  ``latency``.
- ``BYPASS_BEATS`` is checked only as unchanged with the bypass off, rising
  with it on, and never above ``BEATS``.
- Around a channel reset the bench accepts either OKAY or SLVERR for
  chunks completed within 4 cycles of the reset, and for marked beats that
  leave within 16 cycles of it.
- The random run uses one seed in the committed list.
- Release 2.2: no ``STATUS`` read can take its word within four ``aclk``
  cycles of a ``CONTROL`` write at a ``reg_clk`` of 10 ns, so the bench
  cannot tell bit 12 taken after the synchroniser from bit 2 of
  ``CONTROL`` itself. No mutant of run 35's ECO draw falls on the new bit.
- The seven surviving mutants of section `Mutants`_ can't be shown at the
  ports.
- Counter reads outside the freeze tests allow eight cycles before
  ``csr_req`` rises, which is looser than the specification's window.
- With ``reg_clk`` at 10 ns, the block's wait for the previous answer to
  fall before it raises a new ``aclk`` request is never needed, so the
  bench cannot show whether that guard works.
- A counter wrap during a freeze needs 2^32 events and is not simulated.
  The equivalence of the ECO netlist with the patched RTL covers it.
- Full rate with sixteen IDs is shown only for a reorder window of 16
  chunks. With 32 the rings fill and ``sixteen_ids`` drops to about 90%,
  as the table under `Results`_ shows.
- The throughput runs measure steady windows. In the first 1,000 cycles
  after ``axi_rready`` goes high, ``sixteen_ids`` loses a few cycles in
  which the only deliverable beats arrived within the slice limit.
- The sweep over queues and channels in ``latency`` times one pattern of
  two bursts. A fault that delays a beat in one queue only under another
  pattern, for example with a third burst loaded from the list, is not
  timed.
- Odd bursts are left out of the throughput runs, because their discarded
  halves take channel edges.
