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

Each run is one entry of the bench's plusargs. Together they take about
2 s of simulation in the cycle-based simulator and pass in the four-state
simulator as well.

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
   * - ``alternate``
     - Queue 5 (IDs 0x25 and 0x35, later 0x4A with back-pressure). Chunks
       issued in swapped pairs with channel latencies of 14 and 8, so
       slice and bypass beats of one ID take turns.
     - R1
     - Order per queue, RID, RLAST and data of every beat
   * - ``backpressure``
     - 30 bursts of 32 and 64 beats with chunk 0 returned last, drained
       with ``axi_rready`` low for 1, 2, 3, 4 and 60 cycles.
     - R2
     - R outputs stable while ``axi_rready`` is low, no beat lost or
       repeated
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
       descriptor waiting for the drain.
     - S1, S2, R4
     - SLVERR on the beats of cut-off chunks, strays ignored, exact
       ``DROPPED`` counts, epoch inverted, affected bursts drain
   * - ``reset_reg``
     - ``CONTROL`` set to 0, then ``reg_rst_n`` during a register access
       while traffic runs, and an access in the first cycle after.
     - S2
     - ``csr_ack`` low in reset, ``CONTROL`` back to 1, traffic unaffected
   * - ``alloc_wait``
     - Ring 0 filled with ``desc_valid`` held high, one chunk freed with the
       R channel then stopped, every context made live, one context freed.
     - R6
     - No overlap with live slots or contexts, allocation within 40 cycles
       of exactly enough room, ``STATUS`` live count
   * - ``registers``
     - Reset values, ``CONTROL`` bits, writes to read-only and unused
       addresses, ``STATUS`` with live bursts, counters read during traffic,
       allocation hold, bypass off and on.
     - Register port
     - ``IDENT`` as built, every register value, counters within their
       access window, hold within 4 cycles, ``BYPASS_BEATS`` unchanged
       with the bypass off
   * - ``latency``
     - Nine directed bursts one at a time (in order, reversed, chunk 0
       last, pairs, odd), with the bypass on and then off.
     - S5
     - Bypass within 6 cycles, slice within 10 + i cycles
   * - ``random``
     - Twelve rounds with random latencies, reorder windows, gaps, maps,
       errors, issue delays, ``axi_rready`` patterns and ``CONTROL``
       writes, and a random channel reset, ``aresetn`` or ``reg_rst_n``.
     - All
     - Every model check, and the counters after each round

The bench's checks were each seen to fail on a deliberately faulty
behavioural stand-in of the block (24 faults, from a wrong slot to a stale
``csr_rdata``), and the watchdog fires on a stalled run.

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

On the RTL as committed, all twelve runs pass, and the workload gives
``FIGURE throughput_pct 100.00``. The directed latency run measured the
bypass at exactly 6 cycles, the limit, and the slice with at least 2
cycles to spare over 182 checks.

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
logic. The bench catches 27 of 30 and 17 of 20 (85% and 70% are needed).
Two runs were extended to catch earlier survivors: ``backpressure`` drains
four reverse-order bursts on each of the sixteen queues and checks one
beat per cycle once they are deliverable, and ``alloc_wait`` makes every
context hold a 64-beat burst returned in reverse order. The survivors that
remain were each applied to a copy of the RTL and studied:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``u_ingress0.reset_sample`` inverted
     - The change detection compares two samples that are both inverted,
       so only the first cycle after power-up differs, before any reset.
   * - ``u_csr.serve_state`` bit 0 stuck at 1
     - Shows only when a new request reaches ``aclk`` within about three
       ``aclk`` cycles of the previous one falling, which a 10 ns
       ``reg_clk`` never allows.
   * - ``u_selector.take_slice[0]`` stuck at 1
     - The read address register is rewritten in idle cycles, but the read
       data is used only behind its landing flag.
   * - ``u_csr.answer_data`` load condition inverted
     - The read word is still taken from a cycle inside the access window,
       which the specification allows. The real difference is a bus
       changing at a synchroniser, which zero-delay simulation cannot show.
   * - Queue 15 misses a channel 1 chunk 0 arrival during a pop
     - Costs one cycle once while earlier beats are still waiting, where
       the latency limits do not apply, and throughput stays at 100%.
   * - ``u_ingress0.toggle_sample`` stuck at 0
     - The hand-off phase is then set by dfi reset releases alone, which
       are right as long as ``dfi_clkN`` keeps its phase to ``aclk``, as
       the specification requires.

These are listed as weaknesses of the bench, not removed: the last two
are real faults that only a phase change of the dfi clock or a cycle
count during a stall would show.

Known gaps
----------

- The scan path is not exercised by the bench. ``scan_clk`` stays low and
  ``test_mode`` is 0. The scan shift simulation covers the chains.
- Latency is checked only in the directed, uncontended cases of
  ``latency``.
- ``BYPASS_BEATS`` is checked only as unchanged with the bypass off, rising
  with it on, and never above ``BEATS``.
- Around a channel reset the bench accepts either OKAY or SLVERR for
  chunks completed within 4 cycles of the reset, and for marked beats that
  leave within 16 cycles of it.
- The workload uses four queues. With sixteen, the stimulus itself
  starves: round-robin holds the ring heads, so that run could not show a
  100% figure.
- The random run uses one seed in the committed list.
- A single ID with bursts of 3 beats or fewer reaches only about two beats
  in three cycles, because the loader takes three cycles and holds one
  entry behind the head. No run measures it, and it stays a known
  weakness of the design.
