Design review
=============

Before design work the plan was read by reviewers who had no part in it and
were given only the requirements and the plan. Each found fault below has
its failing case, its severity, the fix and the test or run that covers it.
A second set of cases (S1 to S5) was read from the plan and the
requirements, with nothing run. Every run named below passed unless the
row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bypass beat landed one cycle after its grant while slice beats of
       the same ID took three, so beats of one burst left out of order and
       RLAST moved.
     - serious
     - Every source lands in the output register the same number of cycles
       after its grant (four, see S5), so beats leave in grant order.
     - Bench run ``alternate``; RTL assertion that at most one beat lands
       per cycle.
   * - R2
     - With two skid entries, ``axi_rready`` falling during a slice drain
       lost beats that had been granted in the cycles before.
     - serious
     - Credits taken at the grant and returned when the beat is accepted,
       one for each place in the output stage, sized to the round trip.
     - Bench runs ``backpressure`` and ``workload``.
   * - R3
     - The unused upper half of the last chunk of an odd-length burst never
       left, so its slot was never freed and the ring stopped.
     - serious
     - A slot is freed when the beats of its burst in it have left. The
       discarded half is written and ignored.
     - Bench run ``odd_wrap``; message model deadlock check.
   * - R4
     - An error beat that was parked in a slice left with OKAY, because no
       per-beat status was stored.
     - serious
     - One error flag per slice word, in ``aclk`` flip-flops, read with the
       word.
     - Bench runs ``errors`` and ``reset_dfi``.
   * - R5
     - After ``aresetn`` alone, a return for a discarded burst was written
       into a reallocated context and slot and left as the new burst's
       data.
     - serious
     - An epoch bit for each channel, returned with every allocation and
       checked on every return (see S1 and S3 for its final form).
     - Bench run ``reset_aclk``.
   * - R6
     - Counting the chunks of the late ``desc_map`` in the cycle it arrives
       missed timing by more than 230 ps.
     - serious
     - ``desc_ready`` comes from a register, and the descriptor is
       allocated from the input register in a later cycle, with the
       allocation returned on ``desc_alloc_valid``.
     - Bench run ``alloc_wait``; placed timing at SS on the descriptor
       path.
   * - R7
     - Flop count and macro area disagreed with the units and the kit.
     - minor
     - Flops derived unit by unit, macro area from the kit's single-port
       view times 1.4, outline taken from the first synthesis.
     - Cell count at the first synthesis; the floorplan check.
   * - R8
     - A 50 ps early tap on the macro write clocks grew to about 64 ps at
       SS and used most of the skew budget.
     - minor
     - A tap of about 30 ps at SS, on the slice write clocks only.
     - Clock check at SS, TT and FF (run 21): ``dfi_clk0`` skew 39.9 ps at
       SS with the taps, and no hold buffer at a macro pin (run 22). Macro
       hold passed sign-off at FF (run 21).
   * - R9
     - In shift mode, functional paths between trees stay timed, and the
       small ``reg_clk`` tree was about 200 ps from the others.
     - minor
     - Trees balanced for shift mode. The shift constraints may set the
       hand-off registers' data paths false, because ``scan_en`` selects
       the scan input there.
     - Hold in shift mode passed sign-off at SS, TT and FF (run 06).
       Shift-mode crossing gap 4.2 ps after padding the scan branches (run
       07). The scan shift simulation passes on all 16 chains.
   * - S1
     - A dfi reset cleared the epoch bit to its old value, so a read that
       was allocated before the reset and issued after it matched a new
       burst in the same context.
     - serious
     - The epoch bit is inverted at the end of a lone reset of either
       domain and cleared only while both are in reset. No allocation is
       made while an epoch change is pending.
     - Bench run ``reset_dfi`` (a read held in the splitter across the
       reset).
   * - S2
     - A reset asserted asynchronously into logic with synchronous resets
       reached some flip-flops of a capture register before a clock edge
       and others after it, giving a false tag.
     - serious
     - Every reset synchroniser asserts and releases on an edge of its own
       clock, so every synchronous reset changes on a timed edge.
     - Bench reset runs pass. The sign-off crossing check lists the reset
       synchronisers.
   * - S3
     - Two ``aresetn`` pulses within one read latency restored the old epoch
       bit, and a stale return was accepted.
     - serious
     - New input ``chN_drained``. After any reset the block allocates
       nothing until every old read of the channel has returned or been
       discarded.
     - Bench run ``reset_aclk`` (two pulses); message model, which also
       found that returns must be dropped while a change is pending.
   * - S4
     - Padding the dfi trees to the ``aclk`` insertion was feared to break
       the 60 ps input hold on all 558 channel inputs.
     - minor
     - Port budgets count from the mean clock arrival at the capture
       registers, so insertion cancels at the ports. The pads that balance
       the dfi trees against ``aclk`` stand ahead of each mux, where only
       the functional clock passes, so the shift-mode insertion stays
       short, and the scan branches are padded ahead of the muxes.
     - Hold passes at FF with 5.2 ps in the flow's timing and 4.2 ps in
       sign-off (run 21), where the worst path is a scan hop between queue
       registers and the worst channel input keeps 7.2 ps (sign-off of run
       23, same layout). The insertion does cancel in
       functional mode, where every channel input keeps 15.8 ps or more
       before hold buffering, so the 60 ps input hold costs no buffer. The
       2,473 port hold buffers (2.11% of the cell area, within the 8%
       budget) are set by shift mode at FF. There an input budget starts at
       the early clock of an ``aclk`` reference pin and ends at the late
       clock of the capturing register, with no common-path credit. Of that
       50 ps gap on the worst channel input, the derates give 19 ps, the
       early and late spread without derates 15 ps and the late leaves of
       ``dfi_clk0`` 16 ps (run 22).
   * - S5
     - A slice read needs four cycles from the grant to the output
       register, so three-cycle landing was wrong and four credits gave
       80% throughput.
     - serious
     - Every source lands four cycles after its grant. Five credits, the
       output register and four skid entries. The bypass takes exactly the
       six cycles allowed.
     - Bench runs ``workload`` and ``latency``; pipeline model.

Order-queue loader
------------------

The plan's change to three loaded entries a queue and two loads in flight
(section Queues and loaded entries) was read before its RTL by a reviewer
who was given only the requirements and the changed plan. The reviewer
worked the cases through by hand and with a small cycle model of the
section as written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan merged only arrivals at the loader stages. A dfi reset of
       one dfi cycle that met a load in its read or assemble stage left the
       loaded entry without the lost bit, its chunk was never returned,
       and the queue stopped.
     - serious
     - Channel resets are merged at every loader stage, as arrivals are.
       Note that the specification's minimum reset of four cycles keeps
       the lost bits set for eight ``aclk`` cycles, longer than the three
       loader stages, so only a shorter pulse shows the case.
     - Bench run ``reset_dfi`` (one-cycle dfi resets at 16 offsets against
       a one-ID stream), which stops on an RTL copy without the merges.
   * - L2
     - The plan said only that a new burst is linked behind the list tail.
       Added to an empty list, it left the list head pointing at a stale
       context, which was then loaded in place of the new burst.
     - serious
     - A burst added to an empty list becomes both head and tail. The read
       stage empties the list only when no burst is added in that cycle.
     - Bench run ``alloc_wait`` (a one-burst list with a new burst of the
       same ID offered in each cycle from before the pick to after the
       landing), and ten of the twelve runs fail on an RTL copy without
       the rule.
   * - L3
     - The pipeline model, at two contexts and two queues, could never
       reach a third entry or a second load in flight.
     - serious
     - A model run with fewer register entries and more contexts, so that
       two loads are in flight for one queue.
     - Pipeline model (see the plan, section Protocol models).
   * - L4
     - The size figures and the 54% starting utilisation predate the
       change.
     - minor
     - Resynthesised. The outline stays fixed and the utilisation rises
       to 58.3% (see the plan, section Size).
     - Run 14.
   * - L5
     - The plan did not say where a direct burst goes in a cycle in which
       the head leaves. One reading left a gap between the entries, and
       the queue stopped.
     - minor
     - A direct burst and a loaded burst both take the first entry free
       after that cycle's pop, so the occupied entries are always the
       first ones.
     - Bench runs ``single_id`` and ``sixteen_ids``.
   * - L6
     - The plan did not say whether the pick reads the held count before
       or after the pop, nor that the ``aclk`` reset clears the loads in
       flight.
     - minor
     - Both counts are registered at the start of the cycle, and the reset
       table names the loads in flight.
     - Bench run ``reset_aclk``.

These cases were worked through and hold: one ID with 2-beat bursts at
full rate, where the load picked in the cycle after a pop lands one cycle
before it is needed; a head that waits for data while two loads are in
flight; ``axi_rready`` low with loads in flight; a one-burst list loaded
while a burst of the same ID is added in the pick or the read cycle;
arrivals while a burst sits in the third entry or a loader stage; the
``aclk`` reset in the middle of loads; sixteen IDs all needing loads at
once, where round-robin reaches each queue within 15 picks; a landing load
always finding a free entry; order within each ID; and the unchanged
latency bounds and one-cycle choice, since the third entry is not a
candidate.
