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

Counter freeze ECO
------------------

The counter freeze of release 1.1 was reviewed before its patch was
written, by a reviewer who was given only the requirements, the change to
the interface specification and the plan's section Counter freeze ECO.
These faults were found and fixed in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - While bit 2 is 0 the ECO netlist behaves as release 1.0, so a gate
       of the wrong kind or on part of a counter's enable passes every 1.0
       test. The plan named no equivalence check and no new test.
     - serious
     - The ECO configuration proves the ECO netlist equal to the patched
       RTL, resynthesised, and the testbench patch adds a freeze run.
     - Sign-off ``equiv`` of ``rrm_eco``; bench run ``freeze``.
   * - E2
     - A gate on one leaf of a counter's split enable tree lets the other
       bits count: a frozen 0x0000FFFF read 0x0003FFFF after three beats.
     - serious
     - The rule is stated by loads: the gate takes over every functional
       load of the event register, on the first net that has more than
       one, and the event registers feed their counters alone.
     - Sign-off ``equiv`` of ``rrm_eco``; bench run ``freeze``.
   * - E3
     - Every empty site holds fill, so every new cell removes fill, and
       counted as cells the ECO would pass 25 removed cells.
     - minor
     - The targets count logic and buffer cells, and the plan gives the
       order: fill out, legalise with the 1.0 cells locked, repair, fill
       back in place where free, new fill in the gaps.
     - Sign-off ``frozen`` and ``goals`` of ``rrm_eco`` (fill is not
       counted there); run 24.
   * - E4
     - Edited in place, the RTL would rebuild release 1.0 with the freeze,
       and the ECO script would add it twice.
     - serious
     - The RTL change is ``eco/rrm_csr.patch``, applied to a copy under
       ``build/rrm_eco``, and ``rtl/`` stays as released.
     - ``make signoff``, which rebuilds release 1.0 byte for byte.
   * - E5
     - The synchroniser was said to be free of any gate, yet listed an
       inverter.
     - minor
     - The plan says that the one inverter between the stages restores
       the polarity of the QN output, as in bits 0 and 1.
     - Sign-off ``crossings`` of ``rrm_eco``.
   * - E6
     - The rule said that no counter changes while frozen, against the
       reset table, in which ``aresetn`` clears them.
     - minor
     - The rule says that no counter counts, and that ``aresetn`` still
       clears them.
     - Bench run ``freeze`` (``aresetn`` while frozen).
   * - E7
     - The end of a freeze by ``reg_rst_n`` was not tied to a port event,
       so a testbench could not tell whether an event was counted.
     - minor
     - The end is tied to the third ``reg_clk`` edge after the port
       falls, and an event in the four ``aclk`` cycles after it may or
       may not be counted.
     - Bench run ``freeze`` (``reg_rst_n`` while frozen).
   * - E8
     - The table of requests that meet had no row for an event at a
       freeze edge, nor for a write that changes several ``CONTROL``
       bits, whose synchronisers may let them take effect in either order.
     - minor
     - Two rows were added.
     - Bench run ``freeze``.
   * - E9
     - A driver for version 0x01 that writes ones into unused bits of
       ``CONTROL`` freezes the counters of version 0x02.
     - minor
     - The specification asks for 0 in bits 31:3 and in bit 2 unless a
       freeze is wanted, and the integration notes repeat it.
     - None: a rule for software.

These cases were worked through and hold.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Why it holds
     - Covered by
   * - Freeze set and cleared under traffic
     - ``stage2[2]`` changes at the second or third ``aclk`` edge after
       ``csr_ack`` rises, so the last or first counted event lies within
       four cycles of it.
     - Bench run ``freeze``.
   * - One snapshot across the six counters
     - One flip-flop drives all six gates, so all stop in the same cycle,
       and the next read starts at least two ``reg_clk`` cycles later.
     - Bench run ``freeze`` (two reads of all six, equal).
   * - Freeze across ``aresetn`` alone
     - ``control[2]`` is on ``reg_rst_n`` and the synchroniser has no
       reset, so the freeze stays, and the cleared counters stay at 0.
     - Bench run ``freeze``.
   * - Freeze across ``reg_rst_n`` alone
     - ``control[2]`` resets to 0 with ``control[1]``, and the counters,
       on ``aresetn``, keep their values.
     - Bench run ``freeze``.
   * - Freeze across ``dfi_rstN_n`` alone
     - That reset touches neither ``CONTROL`` nor the synchroniser, and
       the beats and drops it causes pass the gates.
     - Bench run ``freeze``.
   * - A counter at 0xFFFFFFFF
     - The gate holds the increment off, and the first event after the
       freeze wraps it as before.
     - Sign-off ``equiv`` of ``rrm_eco``; no bench run reaches a wrap.
   * - Reads of ``CONTROL`` and ``IDENT``
     - ``CONTROL`` reads back bits 2:0 and resets to 0x00000001, and
       ``IDENT`` reads 0x524D02nn with bit 2 of ``nn`` unchanged.
     - Bench runs ``registers`` and ``freeze`` on the patched copy.
   * - A write that changes bits 0 and 2 together
     - Each bit changes once and monotonically, and the state between is
       one that the four-cycle window already allows.
     - Sign-off ``crossings`` of ``rrm_eco``.
   * - ``control[2]`` copied from ``control[1]``
     - Bit 1 resets to 0 as bit 2 does, while bit 0 resets to 1.
     - Sign-off ``equiv`` of ``rrm_eco``.
   * - Unknowns after reset
     - While ``aresetn`` holds the event registers at 0, an unknown
       freeze reaches no counter.
     - Own four-state check on the netlist of the patched RTL.
   * - Clock and scan attachment
     - Each new flip-flop is one more sink on an existing leaf, and the
       chains keep their trees and take the synchroniser in stage order.
     - Own clock check and scan shift on the ECO layout; sign-off
       ``frozen`` (clock trees).
   * - Nets routed again and timing of the gated enables
     - About 40 nets plus two a hold buffer, against some 1,200, and one
       gate on an enable path with hundreds of picoseconds to spare.
     - Sign-off ``frozen``, ``goals`` and ``slack`` of ``rrm_eco``.

Release 2.0: clock gating and shift-mode data checks
----------------------------------------------------

The plan's sections Clock gating and Shift-mode data checks were reviewed
before the gated RTL was written, by a reviewer who was given only the
requirements, those sections and the figures of release 1.1. These faults
were found and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Burst 3 holds context 5, chunk 0 arrived and chunk 1 awaited on
       channel 1. ``dfi_rst1_n`` alone marks chunk 1 arrived with its
       error flag, but a tracker row clocked only on its own allocation or
       arrival never takes the mark, so queue 3, the slice 1 ring and then
       acceptance stop. An ``aresetn`` alone and a ``reg_rst_n`` alone
       act across domains in the same way.
     - serious
     - Every enable is a superset of every condition under which the
       release 1.1 RTL changes its bank, the resets of other domains
       included, and ``make equiv-rtl`` proves the two RTLs equal register
       by register with the gates taken as enables.
     - ``make equiv-rtl`` and ``equiv-rtl-bad``; bench runs ``reset_dfi``,
       ``reset_aclk`` and ``registers`` on the RTL and the netlist.
   * - G2
     - Queue 3's head waits for chunk 1 of context 5. The chunk arrives and
       the tracker row takes it, but the selector grants queue 7 and the
       bypass beat is dropped. Queue 3 did not move, so a gate opened only
       by a grant or a pop leaves the head's arrival bit clear and the
       queue stalls.
     - serious
     - The entry enables include an arrival for the entry's context, and a
       channel reset.
     - ``make equiv-rtl``; bench runs ``workload``, ``sixteen_ids`` and
       ``random``.
   * - G3
     - A 268-flop skid entry or a 250-flop queue bank puts 115 to 128 fF on
       one gate, over the kit's 46 to 92 fF, and a buffer stage beneath the
       gate costs 32 to 46 ps at SS, which takes the shift-mode insertion
       from 331.3 ps past 350 ps.
     - serious
     - No gate drives more than 64 flip-flops, a wider bank is split
       between gates with one enable, and each gate takes the place of a
       leaf buffer at the centroid of its flip-flops.
     - The clock check in both modes at SS, TT and FF after the tree and
       on the routed layout; sign-off ``electrical`` and ``clocks``.
   * - G4
     - ``axi_rready`` is low in cycle u alone at full rate. Beat B enters a
       skid entry at the end of u, and beats C and D at the ends of u+1 and
       u+2 with ``axi_rready`` high. A skid gate built from the previous
       cycle's ``axi_rready`` is closed in u+2 and loses D.
     - minor
     - The skid entries take the exact load condition of release 1.1,
       which writes every landing beat into the entry at the write pointer,
       from registers alone.
     - Bench runs ``backpressure`` and ``workload``; ``make equiv-rtl``.
   * - G5
     - An enable taken from ``chN_valid`` or ``desc_valid`` keeps the kit
       gate's unconditional hold check on its enable pin in shift mode, and
       the hold buffers that the plan removes from the data pins return on
       the enable pins.
     - minor
     - Every enable is taken from registers, and the reset terms from the
       synchroniser stages without the test bypass.
     - Sign-off hold in shift mode at FF; the hold analysis by class, with
       no buffer between a port and an enable pin.
   * - G6
     - Release 1.1 uses 49.27 mW on the workload, of which 21.66 mW are the
       fixed macro estimates. A 50% cut of a total idle figure that counts
       them is out of reach whenever release 1.1 idles below twice that sum.
     - minor
     - The idle target is on standard-cell power, with the macro estimates
       left out, as the workload target is.
     - ``make idle-power`` on both releases' layouts.

The sections as written from these fixes were then read by a second
reviewer, who was given only the requirements and the two sections. These
faults were found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G7
     - The timing of the reset terms at the enables was not stated. A
       reset term that asserts between clock edges could open a gate
       inside the latch's window and send a runt pulse to flip-flops that
       must keep their state.
     - serious
     - The plan states that every reset term comes from the second stage
       of a reset synchroniser, which samples assertion and release on
       ``aclk`` edges, and never from the test bypass.
     - Sign-off ``crossings`` and gating checks in both modes at SS, TT
       and FF; ``make equiv-rtl``.
   * - G8
     - An empty entry whose compared fields equal the new word but whose
       arrival bits are not all 0 would keep them, where release 1.1 clears
       them.
     - minor
     - All 98 bits of an entry are compared, the arrival bits against 0,
       and the head's beat index and last flag too. The cost is restated.
     - ``make equiv-rtl``.
   * - G9
     - The comparison cone runs from the descriptor and allocation
       registers through a wide fan-out, an XOR and a 98-input OR tree, and
       no slack was given for it.
     - minor
     - The gating checks of the entry gates are timed at SS and their
       slack is recorded (section Clock trees with gates).
     - Sign-off ``slack`` (gating) in both modes at SS, TT and FF.
   * - G10
     - A skid gate that follows the exact write of a usual skid would depend
       on ``axi_rready``.
     - minor
     - The skid enable is the registered landing valid and write pointer,
       because release 1.1 writes every landing beat into the skid.
     - Bench runs ``backpressure`` and ``workload``; ``make equiv-rtl``.
   * - G11
     - The shift exception leaves the data inputs of the capture registers
       with no timed path, which the flow's constraint check would take for
       unconstrained endpoints.
     - minor
     - The constraint check of shift mode accepts exactly the cut
       endpoints, found from the same port list, and fails on any other.
     - ``make ci-flow``.
   * - G12
     - The channel inputs' functional hold at SS and TT had been measured
       with the shift-mode buffers in place.
     - minor
     - Functional hold is repaired and signed off at SS, TT and FF on the
       release 2.0 layout, which has no shift-mode buffers on those paths.
     - Sign-off ``slack`` (hold, functional mode, every corner).
   * - G13
     - ``scan_en`` falling while ``aclk`` runs reaches 243 gate test
       enables, and no constraint times that edge.
     - minor
     - The integration notes ask you to change ``test_mode`` and
       ``scan_en`` only while the functional clocks are stopped, and to
       start functional operation with all four resets asserted.
     - Not tested: no run changes mode with clocks running.
   * - G14
     - Gate load, the gate stage's share of the insertion delay and the
       skew between gated and ungated leaves were not derived.
     - minor
     - The plan gives each gate's load against its limit, and the
       insertion and skew of every tree in both modes at every corner
       (section Clock trees with gates).
     - The clock check after the tree and on the routed layout; sign-off
       ``electrical`` and ``clocks``.

The second reviewer also worked these cases through the sections and found
that they hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Case
     - Covered by
   * - The gate and flip-flop counts add up: 243 gates, 10,861 gated and
       2,050 ungated flip-flops, none above 64 behind one gate, and the
       banks fit 64 contexts.
     - Synthesis report; ``make gate-duty``.
   * - Ordinary traffic: each enable is a superset and the data enables
       stay, so behaviour, both latencies and the rate are unchanged and no
       stage is added.
     - ``make equiv-rtl``; bench runs ``workload``, ``latency``.
   * - Backpressure: a full output register keeps the retirement gate open,
       and the queue request opens the heads while the grant stays on the
       data side.
     - Bench run ``backpressure``.
   * - ``axi_rready`` at 515 ps reaches only ungated registers and data
       enables, never an enable pin.
     - Sign-off ``slack`` and the hold analysis by class.
   * - ``desc_valid`` and ``desc_map`` at 470 ps reach only the data inputs
       of the descriptor register, whose gates open on ``desc_ready``.
     - Bench run ``alloc_wait``; sign-off ``slack``.
   * - ``aresetn`` alone in mid-traffic: the gates of the allocation fields,
       free list, freed slots and counters open on the reset term.
     - Bench run ``reset_aclk``; ``make equiv-rtl``.
   * - A DFI reset alone and a return in the first cycle after it: the
       capture registers are ungated, and the tracker and entry gates take
       the channel reset.
     - Bench run ``reset_dfi``.
   * - ``reg_rst_n`` alone and an access in the first cycle after it: the
       register port and its handshake are ungated, and no enable has a
       ``reg_clk`` term.
     - Bench run ``registers``.
   * - Shift mode: ``scan_en`` opens all 243 gates, and ``SE`` makes the
       data inputs irrelevant.
     - ``make check-scan``, which flips every functional input at every
       edge.
   * - In shift mode no port reaches an enable pin, because the reset terms
       come from the synchroniser stages.
     - The hold analysis by class.
   * - Hold at an enable pin gains the gate stage, because the launching
       flip-flops are clocked one stage after the gate.
     - Sign-off ``slack`` (gating hold) at FF.
   * - The hand-off enable is launched at a DFI edge and used at the next
       (mid) ``aclk`` edge, one ``aclk`` period later.
     - Bench assertion ``a_handoff_phase``; sign-off ``slack``.

Releases 2.1 and 2.2: spare cells and a metal-only ECO
------------------------------------------------------

The plan's approach to spare cells and a metal-only ECO had a review
before the spare stage and the ECO were written, with the requirements,
the approach and the figures and scripts of release 2.0 as its only
inputs. It worked the ECO, the spare flops and the held wiring through
the clock plan of release 2.0, the flow and sign-off's frozen check, and
found the ECO's logic itself sound. The ids S1 to S15 belong to this
section and are not the plan cases S1 to S5 above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An ECO the size of the counter freeze takes two spare flops as a
       new ``aclk`` synchroniser and hangs their clock pins on the nearest
       ``aclk`` leaf net. 10,861 of the 12,911 flops sit behind 243 gates,
       so that net is most often a gate output, and the synchroniser then
       samples only while that bank's enable is high. Equivalence takes
       the gate as an enable and fails, and the crossing check refuses a
       gated synchroniser. An ungated leaf at its gate's 92 fF limit, a
       20 um stub or a nearby write spine fail too, and a spare clock gate
       adds a stage past 350 ps in shift mode.
     - serious
     - Spare flops are clocked from their tree's root before the tree is
       built, so the tree builder hangs each on an ungated leaf. They join
       that tree's chains with D tied, an ECO rewires only D and Q, and
       there is no spare clock gate.
     - The clock check in both modes at SS, TT and FF (``spare flops of
       TREE on ungated leaves``) on releases 2.1 and 2.2 and its bad input
       ``check-clocks-spare-bad`` (runs 36 and 38); sign-off ``frozen``
       (``clock_tree``) on release 2.2; the scan shift simulation on
       release 2.1.
   * - S2
     - The ECO removes the wires of about ten changed nets and routes
       them incrementally, as release 1.1 did. The router also moves the
       wires around them and the clock trunks, M6 and M7 included,
       whatever their wire type, and a top layer of M5 on the routed
       database stops at the old guides. The M6 and M7 masks change,
       arrivals move where hold at FF had 5 ps, and a frozen table
       without layers still passes.
     - serious
     - The changed nets are routed in a scratch session from the DEF of
       release 2.1 in which every other net is special and held, with M5
       on top, and their wires are spliced into the edited DEF. The frozen
       table holds M6 to M9 and their vias.
     - Sign-off ``frozen`` on release 2.2 (``base_layers``,
       ``clock_tree``, ``layers``) and its figure ``nets_rerouted``; hold
       at FF in both modes; ``eco-splice-bad`` (runs 37 and 38).
   * - S3
     - The gate placement of release 2.0 moves each gate to its flops'
       centroid and stops on an open output, the gate sizing stops with no
       load, the floorplan check reports a gate that drives no flop, the
       stitch stops on a scan flop on no tree, and the clock check reports
       registers on no tree.
     - serious
     - There is no spare clock gate, and the spare flops are on a tree
       from the moment they are made, so the gate steps never meet a spare
       and the stitch and the clock check find the spare flops on their
       trees. The spare check finds the spares by name.
     - CI's flow through global placement with the floorplan and spare
       checks; the whole flow of release 2.1 (run 36).
   * - S4
     - The spare check fails on a spare that is driven or drives. Every
       spare that release 2.2 uses is both, so the check fails on release
       2.2.
     - minor
     - The check reads the ECO's list of used spares and holds those only
       to their places.
     - ``check-spares-bad``, where a wired spare on the list passes and
       one off it fails; the spare check on both final layouts (run 38).
   * - S5
     - The strip east of the slice 0 row, about 49 by 20 um, holds the
       ``aclk`` and scan port buffers and the ``aclk`` root mux. Its bottom
       row lies more than 20 um from any island of the band.
     - minor
     - The grid covers every standard-cell region. The strips beside the
       macro rows keep their own islands (``spare_00`` to ``spare_02`` and
       ``spare_39``).
     - The spare check's reach, 14.0 um at most (runs 36 and 38).
   * - S6
     - The functional SDC's maximum-delay and hold exceptions match only
       the register block's synchroniser stages by name. A spare flop
       taken as a new synchroniser stage would be timed as an ordinary
       path between the 10 ns and 0.937 ns clocks and fail.
     - minor
     - An ECO that takes a spare flop into a crossing adds that crossing's
       constraints to its own SDC and its crossing to its own sign-off
       configuration. Release 2.2 takes no flop.
     - No run, since release 2.2 takes no flop. The plan's section Spare
       cells states the rule.

The plan's sections Spare cells and Metal-only ECO, as written from these
fixes, were then read by a second reviewer, who was given only the
requirements and the two sections. These faults were found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S7
     - The second flop of an island took another tree only where that tree
       clocked 15% of the flops around, which gave each DFI tree two spare
       flops, both in one island column. A change of three ``dfi_clk0``
       flops in channel 0's ingress found two.
     - serious
     - Each island has three flops. Each smaller tree takes the second and
       third flops of the two islands nearest the centroid of its own
       flops, so each DFI tree has four, in two neighbouring islands.
     - The spare listing of run 38: ``dfi_clk0`` in ``spare_03`` and
       ``spare_12``, ``dfi_clk1`` in ``spare_21`` and ``spare_30``.
   * - S8
     - No island had a ``reg_clk`` flop, yet both functional changes of the
       block so far were in the register block. A change that needs one
       ``reg_clk`` flop, such as a new ``CONTROL`` bit, found none.
     - serious
     - By the rule of S7, ``reg_clk`` takes four flops in ``spare_31`` and
       ``spare_32`` beside the register block. The reviewer also proposed
       a placed spare synchroniser. It was not added, because two spare
       flops with the crossing's constraints in the ECO's own SDC and
       configuration serve (S6), and a synchroniser that synchronises
       nothing would need exceptions of its own in the base constraints.
     - The spare listing of run 38.
   * - S9
     - An existing net that gains a spare input is routed again below M6.
       If it had wires on M6 or M7 (a long net such as the freeze
       inverter's, or a spare flop's scan hop), those wires vanish, and
       the frozen layers fail.
     - serious
     - The map never takes a net with wires on M6 or above. Each spare
       flop's output net is given the layers M2 to M5 before global
       routing, and the spare check holds it there.
     - ``flow/eco_map.py`` (run 37; on the first layout of that run the
       freeze flop's own QN net was refused for its M6 wire); the spare
       check on release 2.1; sign-off
       ``frozen`` (``layers``) on release 2.2.
   * - S10
     - CI runs the spare check on the globally placed layout, where each
       spare flop is still clocked from its root mux, which is no leaf.
     - minor
     - No change to the check, which already takes the root mux's output
       as an ungated net before the tree is built. The plan now says so.
     - The spare check in CI (run 36).
   * - S11
     - A change of 17 gates with a 3-bit comparison needs three XOR cells,
       or three load muxes three AOI22 cells, and an island has two of
       each, against the plan's claim that one island holds the gates.
     - minor
     - The plan says one or two islands. The map takes the nearest island
       that holds a recipe's cells.
     - Plan text.
   * - S12
     - Recomputed figures disagreed: the area column summed to 3.032 um2
       where the total said 3.017 um2 (the buffer row was wrong), the
       farthest neighbouring islands are 19.97 um apart, not 19.9, and the
       leakage share of the spares (3.5%) was three times their area share.
     - minor
     - The table is corrected and the figures are restated from the
       spare check. The spares are LVT while 89% of the block's cells are
       RVT, which leaks less, so their leakage share is higher than their
       area share.
     - The spare check's report (run 38).
   * - S13
     - The splice was to keep every DEF section byte for byte, but the net
       count of ``NETS`` grows by the new nets.
     - minor
     - Every section but ``NETS`` must be equal, and in ``NETS`` every net
       that the ECO does not list.
     - ``eco-splice-bad`` (run 37).
   * - S14
     - Only the two changed flops were to be timed, yet the existing nets
       that gain a spare input slow their other loads, and the new terms
       make new paths.
     - minor
     - The stage times every end in both modes at SS, TT and FF and stops
       on any miss.
     - The ECO stage (run 37); sign-off ``slack`` on release 2.2 (run 38).
   * - S15
     - The ECO's test was defined only by its ``IDENT`` read, while the
       requirements ask for each reset alone and an access right after it.
     - minor
     - The plan gives the patched bench's checks: bit 12 on every
       ``STATUS`` read, and the run ``freeze_status``, which resets each
       domain alone with the freeze set and clear and reads during and
       right after the reset.
     - Bench runs on ``rrm_eco`` (runs 35 and 38).

These cases were worked through the two sections and hold:

- The grid: 9 steps of 19.81 um and 6 of 19.80 um span the core of
  178.254 by 118.800 um, and of 54 centres 14 fall on the macro rows,
  which leaves 40.
- The reach: half the diagonal of a grid cell is 14.0 um, the band's
  corners at the core edge are as close, and the strips' cells lie 10 to
  16 um from their own islands.
- An island's counts: 25 cells, 17 of them gates, 44 loads on the tie-low
  net, and two buffers and a delay cell for the two hold buffers of a
  change the size of the counter freeze.
- An ``aclk`` change of three flops anywhere finds them in one island.
- A spare flop never lands behind a gate or on a write spine, its chain
  stays on its tree so that shift never crosses trees, and taking it
  leaves its hop's hold the same or better, since its QN net gains load.
- Leaving out a spare clock gate keeps the shift insertion under 350 ps.
- ``IDENT`` 0x524D023F to 0x524D033F changes bit 8 alone, and the ``IDENT``
  term of bit 9 gives bit 8 the new value, ORed into the old next state.
  On the final layout it is the ``NOR3`` of three existing nets, then
  ``NOR2`` with the old next state and an inverter (run 37).
- The ``STATUS`` recipe (``NOR3`` of the inverted load, the decode of 4 to
  9 and the inverted freeze, then ``NOR2`` with the old next state and an
  inverter) fits one island and adds no crossing, since its inputs are
  all on ``aclk``. Equivalence with the patched RTL would catch another
  address in the default arm.
- 16 nets change, far under the goal of 1,333 (2% of 66,669; run 37).
- Bit 12 after a change of the freeze or a ``reg_rst_n`` reset settles
  within about three ``aclk`` cycles, and any ``STATUS`` read takes at
  least one 10 ns ``reg_clk`` cycle and the request synchroniser, so the
  first access after a reset reads the right value. ``IDENT`` is read on
  ``reg_clk`` alone and an ``aresetn`` reset leaves it alone.
- The ECO keeps the frozen RTL and scripts, and its patches, sign-off
  configuration, frozen table and goals are those that the requirements
  ask of an ECO.
- A hold miss at a changed flip-flop is mended with a spare alone: the
  nearest free ``HB1xp67`` goes in front of its D pin, the ECO runs again
  from release 2.1, and no cell is added. Under a floor of 80 ps both
  changed flip-flops of release 2.2 took one pad each and met it in every
  scene, with setup met and the pads on the spare list (``make
  eco-hold-pad``, run 40). The padded layout was not signed off.

Release 2.3: second match of a hand-off and the same-edge hold
--------------------------------------------------------------

The plan's sections Clocks and crossings, Queues and loaded entries,
Channel ingress and Bypass ECO, as written for release 2.3, were read by a
reviewer who was given only the requirements and the plan. The ids T1 to
T9 belong to this section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - After an odd hold of ``dfi_clk0`` ending with the dfi edge D, a
       lower half captured at D and its upper half captured at D+2 are
       handed off on the consecutive edges D+2 and D+3, because the phase
       flag opens the enable on both. The lower half takes the bypass with
       the upper half's data and RRESP OKAY, and its bypass comes 7 cycles
       after its capture.
     - serious
     - None in the logic. The interface allows a hold only while no
       return is in flight, so a half captured at D would have been
       launched before the hold, and the first capture after a hold comes
       at D+2 at the earliest. On edge D+2 the capture register still
       holds the empty capture of D, and the return loads on D+3. The plan
       (Channel ingress) now works this case and names the rule it rests
       on.
     - The interface rule (Clocks and resets); the bench's dfi clock stops
       of one and two ``aclk`` cycles in ``latency``, whose returns all
       meet the bypass limit after them.
   * - T2
     - A return captured on the last dfi edge before a hold is written
       into its slice only when the clock runs again. The second match
       reads it before that write, and the hand-off loads it again on
       every mid edge of the hold, where a reused context can take it.
     - serious
     - The interface now allows a hold only after a dfi edge that
       captured nothing, which also keeps a chunk's halves on adjacent
       edges. The plan (Channel ingress) states why.
     - The interface rule (Clocks and resets). The bench's controller
       model keeps the rule, so no run drives the case.
   * - T3
     - The incremental router moves the wires of nets beside the changed
       ones, clock leaves and M6 and M7 among them, and the frozen table
       of release 2.3 holds no layers.
     - moderate
     - Release 2.3 adds cells, so every mask is new and the held route of
       the metal-only ECO buys nothing. The moved wires count among the
       nets routed again, and every check that judges them runs on the
       final layout: the frozen table keeps the clock tree's cells,
       places and sinks, and sign-off times both modes at every corner.
       The plan (Bypass ECO) gives the count.
     - Sign-off ``frozen`` and its figure ``nets_rerouted``, ``slack`` and
       ``corners``; the clock check on the layout (run 41).
   * - T4
     - If the new ``AO221`` ORs the seen terms after the synchronous reset
       of ``ready_q``, a match in a cycle of ``aclk`` reset sets
       ``ready_q``, and an empty queue is granted.
     - moderate
     - The terms come from the bypass flops' old next states, which hold
       the reset, so they are 0 in reset. The patched RTL puts them under
       the reset, and the ECO netlist is proved equal to it.
     - Sign-off ``equiv``; ``make bypass-equiv`` (run 41).
   * - T5
     - Goals and checks: removing the fill breaks "none removed", moving
       every pin of a buffer of the valid tree leaves the buffer without a
       load, the spare check fails on a spare flop whose D is not tied,
       and the equivalence check pairs registers by name, which the seen
       flags in spare flops lack.
     - minor
     - Sign-off's frozen check does not count fill. The map moves a buffer
       whose whole tree serves the matches as one pin, so no cell is left
       without a load. The spare check reads the used spares of both
       ECOs. The proof names the two spare flops after the registers they
       hold, and fails with the names swapped.
     - Sign-off ``frozen`` and ``goals``; ``bypass-checks``,
       ``bypass-equiv`` and ``bypass-equiv-bad`` (run 41).
   * - T6
     - The plan's section Shift-mode data checks says that every path
       from a register stays timed in shift mode, while the shift
       constraints cut the paths into the hand-off registers' D pins.
     - minor
     - That section now names the cut.
     - The constraint check in CI.
   * - T7
     - The assertions are off while ``scan_en`` is high, but the trees run
       on ``scan_clk`` whenever ``test_mode`` is high. In a capture cycle
       with ``scan_en`` low they would fire.
     - minor
     - None. The block's modes are functional and shift, and the
       assertions exist only in simulation. The integration notes tell
       you to turn them off in a capture simulation.
     - ``shift_inputs``.
   * - T8
     - Releases 2.1 and 2.2 were signed off under the moved hold check,
       and nothing says that the hand-off SDC of release 2.3 must be the
       patched one.
     - minor
     - The README and the integration notes say both.
     - ``make bypass-handoff-sdc``, which finds no hand-off exception in
       the functional SDC of release 2.3 at any corner and refuses that of
       release 2.2 (run 41).
   * - T9
     - The plan gives no same-edge hold slack before repair, no breakdown
       of the new cells and no setup slack of the changed flops.
     - minor
     - The plan (Bypass ECO) and run 41 give them.
     - Run 41.

These cases were worked through and hold: the second match reads its half
three edges after the write; two queues handing off in the same cycle
leave on consecutive cycles; a burst whose two channels hand off adjacent
beats together leaves them on consecutive cycles; the second match never
hits a beat already sent or one of another context; upper halves keep the
slice path's timing; a lower half whose upper half is lost to a channel
reset leaves with its data and OKAY; epoch and pending drops set no seen
flag; the bypass latency stays 6 cycles and the slice latency 7 (8 after
an odd hold) against 10; and the ECO keeps the frozen RTL and scripts,
with its patches, configuration, frozen table and goals.

Release 2.4: a head that waits in its slice
-------------------------------------------

The plan's sections Queues and loaded entries and Waiting-head ECO, the
RTL patch, the cell map and the bench run ``missed_match``, as written for
release 2.4, were reviewed against the requirements and the interface
description, and R1 was simulated on the RTL of releases 2.3 and 2.4 with
a directed case outside the bench. The ids R1 to R3 belong to this
section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue 3 holds three 1-beat bursts in its entries and a 2-beat burst
       B4 in its list. Counting ``aclk`` edges, the three are captured on
       -12, -8 and 0 and offered after 6, 7 and 8, and B4's lower half is
       captured on edge 2, so its limit is edge 8. B4 is picked by the
       loader as the first entry frees and lands in the cycle after its
       second match cycle, so no candidate carries it in either, and it
       waits for its chunk: offered after edge 11, with ``axi_rvalid`` low
       after 9 and 10 and no contention. With a 2-beat first burst the
       beat is offered after 13 against a limit of 10. The plan's first
       argument for a half that is not found assumed an earlier beat at
       the head, which does not hold here.
     - moderate
     - None in release 2.4. A match of the landing entry would still
       offer the beat after edge 10, since the loader's three cycles and
       the three entries put it 2 cycles past the limit; the mend is a
       faster loader or a fourth entry, an RTL change and a new layout.
       The plan (Queues and loaded entries), the integration notes and
       the README's open items now state the case.
     - No bench run. The directed case failed on both releases in the
       same way.
   * - R2
     - No bench run holds a waiting head across a channel reset of its
       channel, ``aresetn``, or ``axi_rready`` low long enough to use up
       the credits, and the slice limit is not checked with the channels
       on alternate edges.
     - minor
     - None. The review worked these cases from the RTL: a channel reset
       marks the head lost one cycle after ``lost_set``, ``aresetn``
       clears ``ready_q``, and a head without credit stays ready and
       unchanged. The Verification section lists them as unchecked.
     - Review only.
   * - R3
     - ``a_ready_head`` holds by induction and cannot see a head held
       ready for a half that was never written.
     - minor
     - None. ``a_read_after_write`` in the slice fails a read of a word
       not written since reset, in every run.
     - ``a_read_after_write``.

These cases were worked through and hold: a head that is ready and not
lost has its half in its slice, since the match finds it only after the
dfi edge that writes it and a dfi clock may not stop after a capture; the
head, its beat, slot and half change only on a grant, and the slot is
freed only when the beat is accepted; a head ready only because it is
lost is not held; a ready head is valid in every state; requests are a
superset of release 2.3's, so throughput cannot fall, and the landing
pipeline and the skid are unchanged; a written lower half whose upper
half is lost to a channel reset leaves with SLVERR from the cycle after
the lost bit reaches the head, and with its data and OKAY only in the
window in which the interface leaves the order free; and the cell map
equals the RTL's next states, the old next states holding the reset and
queue 6's grant being taken inverted.

Release 2.5: a two-cycle loader
-------------------------------

The plan's section Queues and loaded entries, the RTL patch and the bench
run ``loaded_burst``, as written for release 2.5, were reviewed against the
requirements and the interface description. Item R1 of release 2.4 is
mended by this release: the loader lands a burst two cycles after its
pick, a queue can be picked in consecutive cycles, and a burst that lands
in a queue with no entry is its candidate in its landing cycle. The ids
S1 to S3 belong to this section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The loader picks one queue a cycle. When two queues drain short
       bursts and both need a pick in the same cycle, one waits a cycle,
       and a burst behind its short bursts can land a cycle after the
       cycle in which it should have been the candidate. Whether this can
       happen with no contention and with the R channel idle was not
       settled.
     - minor
     - None. Where the two queues drain together the R channel carries
       their beats in turn, so each queue needs a pick at most every
       second cycle.
     - ``loaded_burst`` random traffic in four queues, in both phases,
       found no late beat without contention. Outside the bench, 24
       runs of 6,000 cycles of the same traffic in 2, 4, 8 and 16 queues,
       with a reorder window of eight reads, both phases and three seeds,
       checked about 60,000 beats and found none either.
   * - S2
     - The pick in the cycle after a pick of the same queue takes the
       link read in that cycle, with the pending link word, and is
       allowed only when the list holds more than the burst being read. A
       pick of the stale list head, or of a list that empties in that
       cycle, would load one burst twice or a burst of another queue.
     - major if wrong
     - None needed: the RTL takes the link and checks head and tail.
     - Every bench run checks order and data per ID; ``loaded_burst``
       picks one queue in consecutive cycles in its cases with four and
       five short bursts.
   * - S3
     - The store is read in the pick cycle, so its address comes from
       the round-robin and the list registers through one multiplexer,
       and the store's read data reach the ready and lost flops of every
       queue in the read cycle.
     - minor
     - None. Both paths are timed, and the layout of run 45 meets setup
       at SS.
     - Sign-off ``slack``.

These cases were worked through and hold: a load still always finds a
free entry, since the pick counts held entries and loads in flight at the
start of the cycle and entries only fall before the landing; a queue has
at most two loads in flight; the landing candidate is taken only when the
queue is left with no head and no next entry, so it is the burst that
becomes the head; its arrival bits include the chunks completing in its
landing cycle, and its lost bits that cycle's channel resets; and the
direct path, the list updates and the link writes are unchanged.
