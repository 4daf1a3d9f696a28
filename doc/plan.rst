Kranj-RRM plan
==============

Kranj-RRM merges the read returns of two LPDDR5X channels into one in-order
AXI4 R stream. The address splitter cuts each AXI read burst into 64-byte
chunks and spreads them over both channels, and the channel controllers
return those chunks in whatever order their schedulers choose. The block
parks the chunks in two slices of SRAM, restores AXI order per ID, and
sends one 256-bit beat per ``aclk`` cycle. It is built in ASAP7 as one flat
block named ``rrm``, with nine SRAM macros, at 1.067 GHz.

This page is the specification of the implementation: units, pipeline,
memories, clocks, floorplan and the derivation of the main sizes and
margins. What is seen at the ports and registers is given in the interface
specification, and the rules for the surrounding logic in the integration
notes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Descriptor ingest
     - ``rrm_desc_ingest``
     - ``aclk``
     - Input register, context free list, one slot ring per slice, epoch
       and pending logic, context store write
   * - Context store
     - ``rrm_context_store``
     - ``aclk``
     - One ``sram_128x64_1clk``: ID, beats, map and two base slots
   * - Channel ingress (2)
     - ``rrm_channel_ingress``
     - ``dfi_clkN`` to ``aclk``
     - Capture register, epoch check, slice write, hand-off registers
   * - Slice (2)
     - ``rrm_slice``
     - write ``dfi_clkN``, read ``aclk``
     - Four ``sram_128x64_2clk`` (64 bits each, address {slot, beat}),
       one error flag per word in ``aclk`` flip-flops, read register
   * - Completion tracker
     - ``rrm_completion_tracker``
     - ``aclk``
     - ``OUTSTANDING`` rows of 32 arrival bits and two lost bits
   * - Order queues
     - ``rrm_order_queues``
     - ``aclk``
     - Sixteen linked lists of context indices, each with its head and
       the two entries behind it loaded in flip-flops
   * - Beat selector
     - ``rrm_beat_selector``
     - ``aclk``
     - Round-robin grant among the sixteen heads, five credits, bypass
       delay registers, slice read address register
   * - Output stage
     - ``rrm_output_stage``
     - ``aclk``
     - Output register and four skid entries
   * - Register block
     - ``rrm_csr``
     - ``reg_clk``, ``aclk``
     - ``CONTROL``, counters, synchronised handshake
   * - Wrappers
     - ``rrm_clock_mux``, ``rrm_clock_gate``, ``rrm_sync``,
       ``rrm_reset_sync``
     -
     - Clock muxes at the tree roots, the kit's integrated clock gate,
       synchronisers

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Tree
   * - ``aclk``
     - 937 ps
     - Core flip-flops, eight slice read ports, the context macro
     - Trunk from the centre
   * - ``dfi_clk0``, ``dfi_clk1``
     - 1874 ps
     - Capture registers, four slice write ports each
     - West, one per half, kept short
   * - ``reg_clk``
     - 10 ns
     - Register block
     - North east
   * - ``scan_clk``
     - 10 ns, shift only
     - Every flip-flop through a clock mux at each tree root
     -

``aclk`` and both dfi clocks come from one PLL and are edge-aligned at the
ports, so every path between them is timed. Each channel's capture
register loads on the dfi edge. The hand-off registers load on the mid
edge, the ``aclk`` edge between two dfi edges, under a phase flag that
``aclk`` derives by sampling a toggle flip-flop of the dfi domain. While
the dfi clock runs on, data launched on a dfi edge therefore has one
``aclk`` period of setup, and the next capture comes a full ``aclk``
period after the load. The first load after a hold of the dfi clock for an
odd number of ``aclk`` cycles can still fall on a dfi edge, because the
phase flag keeps its old phase until the changed toggle has been sampled.
That load takes the capture register's value from before the edge, which
holds only if the same-edge hold check of the capture register into the
hand-off registers and their gates' enables is met. The functional
constraints of release 2.3 keep that check like any other crossing, and
the layout meets it at every corner (section Bypass ECO). The base layout
of release 2.1 was built with the check moved back by one period, which
the dfi clock holds make untrue. In shift mode the same paths run from
``scan_clk`` to ``scan_clk`` across two trees, and the shift constraints
set them false at the hand-off registers, because ``scan_en`` selects the
scan input there. The scan shift simulation is the proof.

``reg_clk`` is asynchronous. ``CONTROL`` reaches ``aclk`` through two-flop
synchronisers, and a register access crosses as a request level and an
acknowledge level, each through a two-flop synchroniser, with the read
data held stable in the ``aclk`` domain while the acknowledge crosses.
These paths carry a maximum delay of one ``aclk`` period with the hold
check removed.

Resets
------

Each domain has its own reset synchroniser, two flip-flops that sample the
raw reset on their own clock, so that the reset asserts and releases on a
timed edge. Every other flip-flop has a synchronous reset, because the
kit's scan flip-flops have none. An asynchronous assertion was rejected
because it reaches the bits of a capture register on either side of a
clock edge and can form a false tag (design review S2). The channel resets
are also synchronised into ``aclk``, where they drive the epoch, pending
and lost-chunk logic. In ``test_mode`` each synchroniser is bypassed, so
its flip-flops stay off the scan chains.

The epoch bit of channel N lives in the ``aclk`` domain but is not cleared
by ``aresetn`` alone. It is cleared while both ``aresetn`` and
``dfi_rstN_n`` are asserted and inverted when one of them is released while
the other is not asserted. A pending flag, set by either reset, holds every
allocation until ``chN_drained`` has been seen high two dfi cycles after
the release. The interface specification gives the rule, and the message
model checks it.

Modes and test
--------------

In ``func`` mode ``test_mode`` and ``scan_en`` are low. In ``shift`` mode
both are high, every tree runs on ``scan_clk``, every clock gate is open,
and sixteen chains shift at 100 MHz. No chain crosses from one clock tree to another: thirteen chains
are on ``aclk`` and one each on ``dfi_clk0``, ``dfi_clk1`` and ``reg_clk``.
Flip-flops are swapped to scan flip-flops after the floorplan and stitched
by location after global placement.

Power and layers
----------------

Signals route on M1 to M7. M8 and M9 form the power mesh and carry no
signal, and the supply pins are the M9 straps. Lower layers carry power
only as the cell rails and the straps that the via stacks need. Static IR
drop must stay under 3% per rail at TT, with 2.5 mW on each slice macro and
1.5 mW on the context macro. The block is signed off with ideal supplies
at its M9 straps and must stay under the 3% by itself. In a chip, the drop
of the SoC grid down to those straps adds to the block's own, so the chip
gets what the block leaves: 1.9% on VDD and 2.0% on VSS after the block's
1.1% and 1.0% (run 21). LVT is the main
threshold flavour, and SLVT is limited to under 32% of the instances.

Ordering core
-------------

The ordering core turns chunk arrivals into an in-order beat stream. It
holds every live burst in one of sixteen order queues, picks one head
beat per ``aclk`` cycle and lands that beat on the output stage exactly
four cycles after the grant, whatever its source. The core is built from
five units: ``u_desc_ingest``, ``u_tracker``, ``u_queues``,
``u_selector`` and ``u_output``. All of them run on ``aclk`` with a
synchronous reset.

Pipeline
~~~~~~~~

Edge *e* below is the dfi edge that captures a beat. The slice path
starts from the capture of the chunk's upper half, and the bypass path
from the capture of the beat itself.

.. list-table::
   :header-rows: 1

   * - Edge
     - Slice path
     - Bypass path
   * - e
     - Capture register loads the upper half
     - Capture register loads the beat
   * - e+1
     - Hand-off registers load on the mid edge
     - Hand-off registers load, and the tag is compared with every head
   * - e+2
     - Slice macro writes the word, tracker arrival register loads
     - Match register loads, and the grant is made in this cycle
   * - e+3
     - Eligibility register loads, arrival bits are set in the tracker
       row and the loaded entries, and the grant is made in this cycle
     - First bypass delay register
   * - e+4
     - Read address register
     - Second bypass delay register
   * - e+5
     - Macro samples the address
     - Third bypass delay register
   * - e+6
     - Slice read register
     - Output register, ``axi_rvalid`` high
   * - e+7
     - Output register, ``axi_rvalid`` high
     -

A slice beat is therefore offered 7 cycles after its chunk completes,
against a limit of 10, and a bypass beat 6 cycles after its capture,
which is the limit. The eligibility register takes the arrival register
of its own cycle as well as the stored arrival bits. The read of a word
still comes three edges after its write, one more than the slice check
demands.

Credits and output stage
~~~~~~~~~~~~~~~~~~~~~~~~

A grant in cycle *g* lands at edge *g*\+4 and is accepted at edge *g*\+5
at the earliest, which frees its credit for a grant in cycle *g*\+5. Five
credits are therefore needed to grant in every cycle. The output register
and the four skid entries hold five beats, so a beat that lands under
back-pressure always finds room. The credit count is the difference of
two 3-bit counters, one stepped by grants and one by acceptances, and the
credit flag for the next cycle is registered. ``axi_rready`` drives the
enables of the output register, the skid pointers, the acceptance
counter and the retire fields, and otherwise only one gate in front of
the credit flag and one in front of the retire valid flag.

Every landing beat is written into the skid entry at the write pointer.
The output register takes the oldest skid entry, or the landing beat
when the skid is empty, and that choice depends on registered state
alone.

Queues and loaded entries
~~~~~~~~~~~~~~~~~~~~~~~~~

A burst joins queue ``desc_id[3:0]`` one cycle after ``desc_alloc_valid``.
Each queue keeps its first three bursts in registers: the head, the next
entry and the third entry. An entry holds the context, ID, beat count,
chunk map, one running slot pointer per channel, 32 arrival bits and two
lost bits. The head also holds the beat index, the index plus one and a
last-beat flag. Bursts beyond the third are kept in a linked list (one
link register per context, a list head and tail per queue). Arrivals and
channel resets are merged into all three entries in every cycle.

For each queue the eligibility and the bypass match of the next cycle
are computed for three candidates: the head as it is, the head one beat
on, and the next entry at beat 0. The grant of that queue selects one of
them, so a queue can be granted in every cycle and the next burst starts
in the cycle after the last beat of the previous one. When the head
leaves, the next entry becomes the head and the third entry becomes the
next entry. A queue that is left with no entry takes a fourth candidate,
the burst that the loader lands in it in that cycle, at beat 0, so a
loaded burst can take a hand-off match in its landing cycle.

Each hand-off is matched in two cycles. In the cycle after the hand-off
registers load, a match sets the queue's bypass register. In the cycle
after that, the hand-off registers still hold the tag, since they reload
on the next mid edge at the earliest, and the half has been written into
its slice on the dfi edge between. A match in that second cycle, under a
registered copy of ``handoff_valid``, makes the candidate eligible for a
slice read of that half, although its chunk may not have completed. Its
read comes on the fourth edge after the hand-off at the earliest, three
edges after the write.

A head that is ready and not lost stays ready in every cycle in which it
is not granted. Its half stays in the slice until the beat leaves, so a
beat that the second match found written is read in the first cycle that
it wins the round-robin, however many it loses before, and never waits
for its chunk to complete. A beat that loses its bypass cycle to a beat
handed off in the same cycle, of its own queue or of another, is
therefore offered from the slice right after the beats that won. A
channel reset still turns a waiting head into a lost read, since its
candidate is then ready and lost by itself.

The match sees only the candidates of the next cycle. A half that no
candidate of its queue carries in either match cycle is not found, and
its beat waits for its chunk. That happens only while an earlier beat of
its queue is still the head after the second match cycle, and that beat
is then offered after the later beat's bypass limit, which the interface
counts as contention. A burst that waits in the list behind short bursts
becomes a candidate in time. 1-beat bursts leave at one per cycle, and
the loader brings one burst per cycle forward in two cycles, so a burst
behind three of them lands in the cycle in which the last of them is
granted, unless the loader serves another queue in its pick cycle. With three 1-beat bursts in the entries and a 2-beat burst in the
list, the 2-beat burst's first beat is offered within its bypass limit,
or in the cycle after the last short burst when that one leaves at the
limit.

A new burst goes straight into an entry when its queue has an empty
list, no load in flight and a free third entry. Otherwise it is added to
the list, and the loader brings it forward. Added to an empty list, the
burst becomes both list head and tail. Added to a list that is not empty,
it is linked behind the tail. The loader picks one queue per cycle in
round-robin order and takes two cycles. In the pick cycle the queue's
first burst that is not yet picked addresses the context store. In the
read cycle the store word comes out, the tracker row and the link are
read, and the entry is assembled, with that cycle's arrivals and channel
resets merged, and lands at the end of the cycle. The link is written
one cycle after the allocation, and a link read in that cycle takes the
pending word. The read cycle replaces the list head with the link and
empties the list when the head was the tail, unless a burst is added in
the same cycle, which then becomes the new head.

A direct burst and a loaded burst both take the first entry that is free
after that cycle's pop, so the occupied entries are always the first one,
two or three.

A queue may be picked when its list holds a burst that is not yet picked
and its held entries plus its loads in flight number fewer than three.
Both counts are registered at the start of the cycle, before that
cycle's pop, so the pick does not wait for the grant, and a load always
finds a free entry when it lands. The list head is replaced at the end
of the read cycle, so in the cycle after a pick the list head is the
burst being read. The link read beside it then names the burst to pick,
and the queue may be picked again when the list holds more than that
burst. A queue can therefore be picked in consecutive cycles and have
two loads in flight. With one ID and 2-beat bursts the head leaves every
second cycle, and the load for the burst three places behind it is
picked in the cycle after a pop and lands two cycles before that burst
is needed, so the R channel carries one beat per cycle. The third entry
holds a load that lands while the head waits for data or for
``axi_rready``, so a stalled queue never holds up the loader.

Contexts and slot rings
~~~~~~~~~~~~~~~~~~~~~~~

Free contexts are kept as one bit per context. A priority pick is
registered every cycle and used by the next allocation. Allocations are
at least two cycles apart, so the pick never names the context that was
just taken.

Each channel has a ring of 64 slots with a tail, a head, a used count
and one freed bit per slot. An allocation hands out the tails and then
advances each tail by the chunk count on that channel. A slot is marked
freed when the beat that empties it is accepted (the upper half, or the
lower half of the last chunk of an odd-length burst). The head moves
over one freed slot per cycle, and the used count follows one cycle
later. A context is freed when its last beat is accepted. Both act one
cycle after the acceptance, from a retire register, so neither is reused
while the R channel can still see its burst.

The descriptor is counted one cycle after acceptance (a mask of its
chunks is made as it is taken). When both rings have at most 32 used
slots, the burst is allocated in the cycle after acceptance without
waiting for the count. Otherwise the exact counts are compared one cycle
later. The peak rate is one descriptor every two cycles.

Epochs and pending changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The epoch and pending registers of channel N see the ``aclk`` reset and
the dfi reset of channel N after synchronisation into ``aclk``. They are
not cleared by the ``aclk`` reset alone.

.. list-table::
   :header-rows: 1

   * - Register
     - Set or changed when
   * - Epoch bit N
     - Cleared while both resets are asserted. Inverted in the first
       cycle in which neither is asserted and one of them was.
   * - Pending N
     - Set while either reset is asserted. Cleared once 10 ``aclk``
       cycles have passed without either reset and the drained flop of
       ingress N is high.

The 10 cycles cover the later release of the dfi clock's own reset
synchroniser and the two dfi cycles that must follow it. No allocation
is made while either pending bit or the allocation hold is set.

A dfi reset of channel N sets lost bit N in every tracker row, in every
loaded entry and in every load in the loader's stages while it is
asserted. A chunk then counts as arrived
if its arrival bit or the lost bit of its channel is set. A beat of a
chunk that is lost and not arrived is read from the slice with
``read_lost`` set, which makes the slice return SLVERR and exempts the
read from the write check.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears in the ordering core
   * - ``aclk`` reset
     - Input register and ``desc_ready``, allocation outputs, context
       bits (all free), ring tails, heads, used counts and freed bits,
       live count, queue entries, lists, loader stages and loads in
       flight, tracker arrival
       register, credits, round-robin pointers, selector pipeline and
       read enables, output register and skid pointers, retire register.
       Sets both pending bits and inverts both epoch bits at release.
   * - dfi reset N
     - Sets lost bit N in every row and entry, sets pending N and
       inverts epoch bit N at release.
   * - ``reg_clk`` reset
     - Nothing in the core.

Tracker rows, links, bypass data and skid data have no reset. A row is
cleared when its context is allocated, and the other registers are only
read behind a valid bit.

Edge units
----------

Channel ingress
~~~~~~~~~~~~~~~

Each return is captured on the dfi clock. The epoch is tested once, at capture, so the slice
write and the hand-off always agree. ``write_enable``, ``write_address`` and ``write_data`` come
straight from the capture register, with no logic before the macro pins, and the macros write at
the next dfi edge.

The ``handoff_*`` registers on ``aclk`` load on the mid edge. They take data that was launched
on the dfi edge one ``aclk`` period earlier, and while the dfi clock runs on, the next capture is
launched one full ``aclk`` period after that load. After a hold of the dfi clock for an odd
number of ``aclk`` cycles, ``mid_next`` keeps the old phase until the changed toggle has been
sampled, so the load enable can be open on the dfi edge that captures the first return. The
hand-off registers then take the capture register's old value on that edge and load the return
on the next one. This rests on the same-edge hold of the capture register into the hand-off
registers and their gates' enables, which the constraints time at every corner.

The interface allows a hold only after a dfi edge that captured nothing and while no return is
in flight (interface description, section Clocks and resets). The first return after a hold is
therefore captured on the second dfi edge after it at the earliest, and the capture register is
empty on the first. For a hold that ends with the dfi edge at ``aclk`` edge 40, where the edges
before it fell on odd ``aclk`` edges, the enable is open at edges 42 and 43: at 42 the capture
register still holds the empty capture of edge 40, so nothing loads, and at 43 the return of
edge 42 loads. A return captured on the first dfi edge after an odd hold would be handed off on
two edges in a row, and one captured on the last edge before a hold would be written into its
slice only when the clock runs again, which is why the interface rules out both.

The phase flag works as follows:

- A dfi flop toggles on every dfi edge.
- ``aclk`` samples the toggle and also the dfi reset. These two samples keep their normal hold
  check, so they change on mid edges only.
- A change seen between two samples marks the cycle after a mid edge, and this realigns
  ``mid_next``, a flop that alternates every cycle.
- ``mid_next`` has no reset and runs on through both resets. The release of the dfi reset counts
  as a change, so the phase is known before the first return can be captured.

You get one ``handoff_valid`` pulse per accepted beat, in the cycle after the mid edge. The data
fields hold until the next accepted return, which is at least two cycles. The ``a_handoff_phase``
assertion checks every enabled load of a captured return by the dfi clock level at the ``aclk``
falling edge before it, which avoids any race with the rising edges. It is off while
``scan_en`` is high, since every tree then runs on ``scan_clk``, and so is the slice's
``a_read_after_write``, which reads the dfi clock level the same way.

Register block
~~~~~~~~~~~~~~

IDENT, CONTROL and unused addresses are answered in the ``reg_clk`` domain. STATUS and the
counters are read in the ``aclk`` domain through a level handshake. Every crossing passes a two-flop
``rrm_sync``:

1. The ``reg_clk`` side loads the address one ``reg_clk`` cycle before it raises the request, so
   the address has settled before ``aclk`` sees the request.
2. The ``aclk`` side loads the read word and raises the answer two ``aclk`` cycles later, so the
   word has settled before ``reg_clk`` sees the answer.
3. The answer falls after the request falls.

The ``aclk`` side does not answer while ``aclk`` is in reset, so an access waits. CONTROL reaches
``aclk`` through its own synchroniser within three ``aclk`` edges of ``csr_ack``. A CONTROL access
takes 2 ``reg_clk`` cycles to ``csr_ack``, and a STATUS or counter read takes 6.

Reset synchroniser
~~~~~~~~~~~~~~~~~~

The raw active-low reset passes through two flops of its own clock, so both assertion and release
happen on clock edges. The logic is in reset from the third edge after the port falls until the
third edge after it rises. In ``test_mode`` the output follows the port directly, which keeps the
two flops off the scan chains.

Size
----

The number of contexts sets the size. The first synthesis at the planned
``OUTSTANDING`` = 128 gave 56,201 cells, and the placed design held 62,096
cells (run ``p01``). Most of the difference between sizes lies in the
tracker rows and the queue state, about 190 placed cells per context. At
``OUTSTANDING`` = 64, the lower end of the accepted range, synthesis gave
44,999 cells and the placed design 49,761 (run ``p02``), the nearest to
the planned 50,000 placed instances. The block is therefore built with
``OUTSTANDING`` = 64, and ``CTX_W`` is 6. The clock trees and the hold
repair will add to this count.

.. list-table::
   :header-rows: 1

   * - ``OUTSTANDING``
     - Synthesised cells
     - Flip-flops
     - Placed cells
     - Standard-cell area
     - Run
   * - 128
     - 56,201
     - 14,145
     - 62,096
     - 8,462 um2
     - ``p01``
   * - 64
     - 44,999
     - 11,308
     - 49,761
     - 6,788 um2
     - ``p02``

The flip-flops sit mostly in the order queues and the tracker, then in
the output stage, the selector and the descriptor ingest.

The third loaded entry of each order queue came after the RTL freeze
(section Queues and loaded entries) and added 1,600 flip-flops with their
merge and shift logic. ``OUTSTANDING`` stays at 64, the lower end of the
range and still the nearest to the planned size. The outline stays as it
was frozen, so the utilisation rises.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two loaded entries (run 13)
     - Three loaded entries (run 14)
   * - Synthesised cells
     - 44,705
     - 51,835
   * - Flip-flops
     - 11,308
     - 12,908
   * - Placed cells, taps left out
     - 49,597
     - 57,657
   * - Standard-cell area at the floorplan
     - 6,772 um2
     - 7,767 um2
   * - Utilisation of the fixed core at the floorplan
     - 53.6%
     - 58.3%
   * - Routed cells, taps and fill left out
     - 54,247
     - 62,620

Floorplan
---------

The core is sized from the synthesised standard-cell area and the macro
area at 54% utilisation. At ``OUTSTANDING`` = 64 that is
(6,788 + 4,573) / 0.54 = 21,038 um2. For an outline of 1.5:1, wide west to
east, the height is the square root of a third of twice the area,
rounded up to an even number of 0.27 um rows, and the width 1.5 times the
height on the 0.054 um site grid. The core is 178.254 um by 118.800 um,
and the die adds 2.16 um on every side for the pins: 182.574 um by
123.120 um. These figures are fixed with the outline at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Reason
   * - Slice 0 macros (four)
     - A row along the south edge, flipped (MX) so their pins face north
     - Channel 0 writes them from the south-west, the selector reads them
       from the centre
   * - Slice 1 macros (four)
     - A row along the north edge (R0), pins facing south
     - The same for channel 1
   * - Context macro
     - North edge, east of slice 1
     - Beside the descriptor pins
   * - Channel pins (560)
     - West edge, M4 and M6, channel 0 in the southern half and channel 1
       in the northern half
     - Next to the channel controllers
   * - R channel pins (269)
     - East edge, M4 and M6
     - Toward the fabric switch
   * - Descriptor and register pins
     - North edge, M5 and M7, east of the slice 1 row
     - Toward the splitter
   * - ``aclk``, ``aresetn``, scan ports
     - South edge, east of the slice 0 row
     -

Every macro has a halo of 2.16 um, stands on the placement site grid and
on the M5 track grid (x = 0.012 + 0.048 n um), and has its rows cut
around it. Tap cells stand every 25 um, inside the kit's 30 um limit.
The ingress units fill the west band beside their channel's pins, the
tracker, queues and selector the centre, and the output stage the east
edge. ``doc/images/placed.png`` shows the first placement (run ``p01``, at
128 contexts), and ``doc/images/routed.png`` the routed final layout (run
21).

Power grid
~~~~~~~~~~

The cell rails run on M1 and M2. The mesh is on M8 and M9, with straps
1.6 um wide, each net every 10.8 um, and the supply pins are the M9
straps. The rails reach the mesh through M5 straps, a pair every 5.4 um,
and via stacks with wide cut pitches, which keep the stacked arrays within
the V6 and V8 spacing rules. The SRAM supplies are M4 stripes, joined by
stacks to every M9 strap that crosses the macro.

Clock gating
------------

Release 2.0 has the function of release 1.1 and stops the clock of each
register bank in the cycles in which the bank cannot change. About 84% of
the flip-flops sit behind 243 gates. Each gate is an ``rrm_clock_gate``,
which instantiates the kit's integrated clock gate (``ICGx4``, a latch that
is open while the clock is low, then an AND). Its test enable is
``scan_en``, so every gate is open in shift mode and the chains shift as in
release 1.1. Functional mode holds ``scan_en`` low.

Enables
~~~~~~~

Every enable follows three rules.

- It is a superset of every condition under which the release 1.1 RTL
  gives the bank a new value, in any state of the registers and not only
  in the states that traffic reaches. That includes the bank's own
  synchronous reset, a channel reset that sets lost bits in ``aclk``
  flip-flops, and an arrival that lands in a loaded queue entry while its
  queue does not move. ``make equiv-rtl`` proves the release 2.0 RTL equal
  to the release 1.1 RTL register by register, with every gate taken as an
  enable, so no term can be missing.
- It is taken from registers inside the block through a short cone, so it
  settles well before the gate's clock pin, which is one stage ahead of its
  flip-flops. No input port reaches an enable pin. Where the exact load
  condition depends on a late signal, a registered superset opens the gate
  and the exact condition stays as the data enable of the flip-flops: the
  registered request of a queue stands in for its grant, a full output
  register for ``axi_rready``, and ``desc_ready`` for ``desc_valid``. The
  reset terms take the second stage of each reset synchroniser
  (``synchronised_reset``), which samples assertion and release alike on
  ``aclk`` edges. The synchronisers' reset outputs are not used there,
  because in shift mode they come straight from the reset ports through the
  test bypass.
- A gate drives at most 64 flip-flops. A wider bank is split between gates
  that share one enable, so that each gate can drive its flip-flops without
  a buffer beneath it (section Clock trees with gates).

Release 1.1 loads some banks in every cycle. An empty queue entry takes the
word of the newest allocation in every cycle, whether or not a burst joins
the queue, and an empty head also resets its beat index and last flag. An
empty entry's gate is therefore opened only when that word differs from
what the entry holds, which after the first cycle happens only when the
descriptor or allocation registers load or a channel reset changes the
lost bits. All 98 bits of the entry take part in the comparison (the 32
arrival bits against 0), and the head's 13 beat bits too. The comparisons
cost about 3,200 XOR gates and 1,500 gates of OR trees for the 48 entries,
and keep the 4,912 flip-flops of the entries still at idle. Their cone runs
from the descriptor and allocation registers through one XOR and the OR
tree to the gate, and its slack is given under Clock trees with gates.

Banks
~~~~~

The duty of each enable is the share of clock cycles in which it is high,
measured on the RTL by ``make gate-duty`` from the testbench's ``workload``
run (in its throughput window of 6,000 cycles) and from the idle run of the
idle-power check (1,067 ``aclk`` cycles after the resets), weighted by the
flip-flops behind each gate (run 25). Over all gates the duty is 27.2% on
the workload and 0.7% at idle.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Gates
     - Enable
     - Duty, workload / idle
   * - Tracker rows
     - 2,176
     - 64
     - Allocation of the row, an arrival for the row, or a channel reset
     - 1.0% / 0%
   * - Queue heads, with beat index and last flag
     - 1,776
     - 32
     - Request of the queue, a load into it, an arrival for the entry's
       context, a channel reset, or, while the head is empty, a new word
       that differs from the entry
     - 40.1% / 0%
   * - Queue next and third entries
     - 3,136
     - 64
     - As the head, with the entry's own context and valid bit
     - 40.5% / 0%
   * - Queue list head and tail
     - 192
     - 16
     - An allocation into the queue or a load from it
     - 1.5% / 0%
   * - Links
     - 384
     - 8
     - A link write into the group of eight contexts
     - 0.9% / 0%
   * - Bypass data, three stages
     - 768
     - 12
     - First stage, a credit and a bypass offer at any queue head; then
       the bypass valid of the stage before
     - 3.4% / 0%
   * - Skid entries
     - 1,124
     - 20
     - A landing beat and the write pointer at the entry, both registered
       (every landing beat is written, whatever ``axi_rready`` does)
     - 25.0% / 0%
   * - Retirement fields
     - 17
     - 1
     - A valid beat in the output register
     - 100% / 0%
   * - Slice error flags
     - 256
     - 4
     - A hand-off write into the half
     - 24.6% / 0%
   * - Hand-off fields, two channels
     - 550
     - 10
     - The hand-off load (mid edge and a captured return)
     - 49.3% / 0%
   * - Descriptor input register
     - 78
     - 2
     - ``desc_ready``
     - 75.2% / 100%
   * - Allocation fields
     - 20
     - 1
     - Reset, or a descriptor held
     - 24.8% / 0%
   * - Free list
     - 64
     - 1
     - Reset, a descriptor held, or a retirement
     - 100% / 0%
   * - Freed slots, two rings
     - 128
     - 2
     - Reset, a retirement, or a step of the ring head
     - 100% / 0%D
   * - Event counters
     - 192
     - 6
     - Reset, or the counter's registered event
     - 19.3% / 0%

At full rate a beat retires in every cycle, so the free list, the freed
slots and the retirement fields are clocked in every cycle of the workload
and save power only at idle. The descriptor input register is open
whenever ``desc_ready`` is high, which is always the case at idle, because
``desc_valid`` is an input port and may not reach a gate.

These 2,050 flip-flops stay ungated:

- the capture registers on the DFI clocks, which load from the channel
  ports in every cycle, so any enable would come from an input port;
- the slice read registers and the output register, which load the
  macros' read data and the skid or landing word in every cycle, or
  under ``axi_rready``;
- the pipeline registers of the selector and the loader, the queue state
  and the credit counters, which load in every cycle;
- the synchronisers, the reset synchronisers, the register port and its
  handshake, and the epoch and settle registers.

Clock trees
-----------

Each functional clock port drives a ``BUFx4`` at its pin and then its root
mux, an LVT ``OA222x2`` that selects ``scan_clk`` in shift mode. The
``aclk`` and ``reg_clk`` muxes stand beside their ports. Each DFI mux stands
in the middle of its slice's write clock buffers, so the write spine is
short and ``scan_clk`` runs 169 um to it instead of 214 um to the DFI pin.
Every tree starts at its mux output. The ``aclk`` tree is a trunk from the
centre, built with wire estimates from the kit's extraction rules and LVT
buffers.

The small DFI and ``reg_clk`` trees are padded until their mean arrival at
the crossing registers (the hand-off registers and the register-block
synchronisers) matches the ``aclk`` tree's. The pads stand between the port
buffer and the mux, where only the functional clock passes, so they add
nothing to the shift-mode insertion. Where one pad misses its aim by more
than 4 ps, the last two are sized together. The slice write clocks hang on
a spine at the mux output, behind just the pads that give each ``wclk`` its
lead of about 30 ps over the capture registers at SS, so the macros' input
hold is met without delay cells. In shift mode ``scan_clk`` reaches the
four muxes over buffered branches of its own, padded in front of each mux
so that the trees meet again at the crossing registers.

After routing, the ECO stage measures the trees on the extracted wires and
pads what came out early (section ECO stage).

The figures below are the project's clock check on the final layout of
release 2.0 (run 32): the latest late arrival at a register clock pin
without derates, and the spread of those arrivals. The DFI trees count the
slice write clock pins too, whose lead of about 30 ps is part of their
spread. The skew is the same in both modes within 0.1 ps. Release 1.0 had
20.0 ps of skew on ``aclk`` and a latest arrival of 331.3 ps in shift mode
at SS (run 21).

.. list-table::
   :header-rows: 1

   * - Tree
     - Functional, SS / TT / FF
     - Shift, SS / TT / FF
     - Skew, SS / TT / FF
   * - ``aclk``
     - 307.7 / 228.2 / 185.2 ps
     - 331.6 / 244.4 / 197.3 ps
     - 32.7 / 23.9 / 20.7 ps
   * - ``dfi_clk0``
     - 295.5 / 216.6 / 171.6 ps
     - 310.9 / 229.0 / 182.8 ps
     - 30.6 / 24.8 / 22.0 ps
   * - ``dfi_clk1``
     - 294.7 / 215.6 / 170.8 ps
     - 319.7 / 236.9 / 190.4 ps
     - 43.5 / 33.6 / 28.4 ps
   * - ``reg_clk``
     - 292.2 / 218.3 / 175.3 ps
     - 319.6 / 239.6 / 194.3 ps
     - 1.4 / 1.6 / 1.6 ps

Every tree meets the 350 ps target in both modes at every corner, the
latest with 18.4 ps to spare. Runs 16 to 20 record how the
shift-mode insertion came down from 425 ps. SLVT buffers in the tree saved
25 ps (run 04) and were not kept, since LVT is the main flavour.

Clock gates
~~~~~~~~~~~

Release 2.0 gates the clocks of the register banks that load rarely. Its
243 gates are all on ``aclk`` and drive 10,861 of the 12,911 flops, one
bank slice of 12 to 64 flops each. Each gate is the leaf driver of its
slice, and no buffer stands below it. The flow builds this as follows:

- Global placement weights each gated clock net by 16
  (``GATE_NET_WEIGHT``), which pulls a slice's flops together. A weight
  of 32 cost the placement its setup slack (run 27).
- Before detailed placement each gate moves to the centroid of its flops.
- Before the tree each gate takes the smallest size whose rise transition
  at TT stays under 45 ps at its load, read with propagated clocks. The
  15 ps left of the 60 ps clock pin limit at TT covers the wire to the
  farthest flop.
- The tree builder builds ``aclk`` down to the gate clock pins and the
  ungated flops. The flow then balances each slice against the tree's
  ungated registers within 8 ps (``CTS_GATE_TOLERANCE``), in up to three
  passes. A clock buffer under four or more late gates is split in two,
  a lone late gate moves up a level, and an early one is padded at its
  clock pin (run 30).

.. list-table::
   :header-rows: 1

   * - Gate
     - Largest load at TT
     - Limit in Liberty
   * - ``ICGx1``
     - 5 fF
     - 46 fF
   * - ``ICGx2``
     - 11 fF
     - 92 fF
   * - ``ICGx3``
     - 16 fF
     - 92 fF
   * - ``ICGx4``
     - 21.5 fF
     - 92 fF
   * - ``ICGx5``
     - 26 fF
     - 92 fF
   * - ``ICGx8DC``
     - 92 fF
     - 92 fF

A slice of 57 to 64 flops brings about 40 fF once routed, where ``ICGx5``
passes 60 ps at TT (at 36 fF). Such slices therefore take ``ICGx8DC``,
which has the same pins and function at twice the area. With ``ICGx5`` as
the largest gate, 156 slices saw up to 80.8 ps at TT (run 28).

The ``SE`` pin of every gate is tied to ``scan_en``, so every gate is open
in shift mode. A timer may pass no rising edge through a gate whose
``SE`` is held at 1, so the flow holds ``scan_en`` at 1 on the scan flops'
``SE`` pins alone in shift mode and leaves the gates' free. The enables
come from registers, and the resets reach them only through their
synchronisers' stages, so no input port reaches a gate enable.

Hold
----

Hold is repaired to a margin of 5 ps in both modes at SS, TT and FF, on top
of the 8 ps hold uncertainty and the 5% early and late derates. The repairs
after the clock trees and after global routing mend only the ends under the
margin, and the ECO stage repairs once more on the extracted wires (section
ECO stage). Each repair names its buffers ``holdN``. The budget for hold
buffers is 8% of the standard-cell area.

To see what the buffers serve, run ``make hold-analysis``. It runs
``scripts/hold_analysis.tcl`` on the routed database and writes
``hold_analysis.rpt`` and ``hold_paths.rpt`` into ``build/checks/hold``. The
script joins the buffers that drive each other into groups and times every
group twice, as routed and with the cell delay of every hold buffer set to
zero by a derate of 0. The two slacks give the delay that a group adds and
the number of its buffers that the layout needs at the margin. The wires of
the groups and the cells that the repair resized stay in the timing, so the
needed counts are estimates that lean slightly low. Every figure below is
from the run 21 layout with its extraction.

Buffers by class
~~~~~~~~~~~~~~~~

The run 21 layout holds 2,573 hold buffers, 206.7 um2 or 2.19% of the
9,445.2 um2 of standard cells, and needs about 2,221 of them. A group is a
port group when a port lies at one of its ends, also through logic. The
flow's own tally (port 2,363, tree 110, scan 87, crossing 13) counts the 110
buffers that reach a port through logic under tree.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share
     - Needed
     - Set by
   * - Channel 0 inputs
     - 1,127
     - 91.8
     - 0.97%
     - 1,032
     - shift, FF
   * - Channel 1 inputs
     - 1,168
     - 92.3
     - 0.98%
     - 948
     - shift, FF
   * - Channel inputs through logic
     - 4
     - 0.3
     - 0.00%
     - 2
     - shift, FF
   * - Descriptor inputs (18 direct, 94 through logic)
     - 112
     - 9.2
     - 0.10%
     - 102
     - shift, FF
   * - Register port inputs, through logic
     - 12
     - 1.1
     - 0.01%
     - 12
     - shift, FF
   * - Test inputs
     - 45
     - 4.0
     - 0.04%
     - 39
     - shift, FF
   * - Reset inputs
     - 5
     - 0.5
     - 0.01%
     - 4
     - shift, FF
   * - Scan chains (10 of the 13 ``aclk`` chains)
     - 87
     - 6.6
     - 0.07%
     - 76
     - FF, both modes alike
   * - Crossings ``reg_clk`` to ``aclk``
     - 10
     - 0.8
     - 0.01%
     - 6
     - shift, FF
   * - Crossings ``dfi_clk0`` and ``dfi_clk1`` to ``aclk``
     - 3
     - 0.2
     - 0.00%
     - 0
     - shift, FF
   * - Macro pins
     - 0
     -
     -
     -
     -
   * - Total
     - 2,573
     - 206.7
     - 2.19%
     - 2,221
     -

A group is set by the scene that asks for the largest share of the delay it
gives. FF sets every class, because a port hold buffer gives about 13 ps
there against 29 ps at SS. A scan hop within one tree sees the same slack in
both modes, since the common-path credit removes the shared part of the
tree.

Every path through a hold buffer keeps at least 25.2 ps of setup slack at SS
in functional mode. The closest are the descriptor groups through logic,
whose slack equals the worst setup slack of the whole layout, so more delay
on them costs setup directly. Of the 730 groups, 21 lie between 25 and 50
ps, 657 keep more than 500 ps, and the 15 test input groups have no
functional path. In shift mode every path keeps more than 5.1 ns.

Worst paths at FF
~~~~~~~~~~~~~~~~~

Each row is the worst hold path at FF through the buffers of a class, as
routed, with its terms from ``report_checks -path_delay min -format
full_clock_expanded``. Launch is the clock at the launching register, or at
the reference pin of an input's budget, and capture is the late clock at the
capturing pin. The last column is the slack gained when every derate is set
to 1.0.

.. list-table::
   :header-rows: 1

   * - Class
     - Scene
     - Launch (ps)
     - Data (ps)
     - Capture (ps)
     - CRPR (ps)
     - Uncertainty (ps)
     - Library hold (ps)
     - Slack (ps)
     - Derates (ps)
   * - Channel 0 inputs
     - shift FF
     - 162.8
     - 64.8
     - 207.7
     - 0.0
     - 8.0
     - 6.0
     - 5.8
     - 21.9
   * - Channel 1 inputs
     - shift FF
     - 162.8
     - 66.4
     - 198.7
     - 0.0
     - 8.0
     - 8.3
     - 14.2
     - 21.5
   * - Descriptor inputs
     - shift FF
     - 162.8
     - 62.8
     - 198.5
     - 0.0
     - 8.0
     - 7.9
     - 11.2
     - 21.4
   * - Register port inputs
     - shift FF
     - 162.8
     - 57.5
     - 196.9
     - 0.0
     - 8.0
     - 2.5
     - 12.9
     - 20.9
   * - Test inputs
     - shift FF
     - 162.8
     - 63.3
     - 194.4
     - 0.0
     - 8.0
     - 9.9
     - 13.8
     - 21.1
   * - Reset inputs
     - shift FF
     - 162.8
     - 74.0
     - 196.7
     - 0.0
     - 8.0
     - 11.5
     - 20.5
     - 21.8
   * - Scan chain 4
     - func FF
     - 144.1
     - 54.5
     - 184.4
     - 17.4
     - 8.0
     - 10.0
     - 13.6
     - 8.9
   * - Crossing ``reg_clk`` to ``aclk``
     - shift FF
     - 167.0
     - 65.1
     - 198.6
     - 0.0
     - 8.0
     - 7.8
     - 17.6
     - 21.7
   * - Crossing ``dfi_clk0`` to ``aclk``
     - shift FF
     - 180.5
     - 56.8
     - 194.3
     - 0.0
     - 8.0
     - 8.2
     - 26.9
     - 21.8

The data column holds the hold buffers. An input gets no common-path credit
against its reference pin, and neither does a path between trees in shift
mode, so the derates cost every such path about 21 ps. The channel 0 inputs
come closest, 0.8 ps above the margin, where the last repair left them.

What the clock arrangement saves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each arrangement was undone in static timing on the same database, with the
hold buffers' delay set to zero, and the paths it protects were timed again.
The buffer counts are estimates by the method above.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Paths
     - Worst slack with it
     - Worst slack without it
     - Buffers without it
   * - Phase-enabled hand-off
     - 554 hand-off inputs
     - 942.2 ps (func FF)
     - 5.2 ps (func FF)
     - 0
   * - Early slice write clocks
     - 576 slice write pins
     - 23.5 ps (FF, ``u_slice0.u_bank0``)
     - 1.5 ps (FF, ``u_slice0.u_bank0``)
     - about 30
   * - One tree per scan chain
     - 588 hops between trees
     - none exist
     - −35.4 ps (shift SS, ``aclk`` to ``dfi_clk1``)
     - about 900

The hand-off was timed with its hold check moved back to the same edge (a
hold multicycle of 0 in place of 1). It then clears the margin by only 0.2
ps, so it saves no buffers on this layout, though a shift of a few
picoseconds in tree balance would change that. The write clocks lead their
registers by 25 to 29 ps at SS and 18 to 23 ps at FF. With a derate on the
buffer beside each macro that moves every write clock onto the mean of its
registers, 30 pins of ``u_slice0.u_bank0`` and ``u_bank1`` fall under the
margin. For the scan order, the flops were ordered by place alone, in 16
stripes of equal count run north and back south. Each of the 588 hops
between trees was wired in the analysis on a net without parasitics. They
fail by up to 35.4 ps in shift mode and 29.3 ps in functional mode. The hops
within a tree that such an order makes were not timed.

Port inputs in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode the channel inputs keep at least 15.8 ps before
buffering, because their 60 ps input hold covers the tree. The descriptor
and register inputs reach −17.0 and −5.3 ps at FF there before buffering,
but shift mode asks more of them too. In shift mode every input budget is 0
ps after the mean arrival of ``scan_clk``, and its reference pin is an
``aclk`` register. The timer takes that pin's early arrival as the launch
and the capturing register's late arrival as the capture, with no
common-path credit between them. The table splits the worst channel 0 input
before buffering.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - shift SS
     - shift FF
     - func FF
   * - Reference, early (midway)
     - 271.1 (302.2)
     - 162.8 (179.6)
     - 150.5 (163.5)
   * - Capture, late (midway)
     - 345.2 (315.1)
     - 212.8 (195.8)
     - 188.1 (174.5)
   * - Gap between them
     - 74.1
     - 50.0
     - 37.6
   * - of which the 5% derates
     - 30.8
     - 18.7
     - 16.9
   * - of which early and late spread without derates
     - 30.3
     - 15.0
     - 9.9
   * - of which tree offset
     - 13.0
     - 16.2
     - 10.9
   * - Input delay
     - 0.0
     - 0.0
     - 60.0
   * - Port to register
     - 27.6
     - 15.7
     - 15.7
   * - Library hold
     - 9.0
     - 8.3
     - 8.3
   * - Uncertainty
     - 8.0
     - 8.0
     - 8.0
   * - Slack before buffering
     - −63.5
     - −50.6
     - 21.7

The derates and the spread between the early and late searches still drive
the port class. Together they make 34 of the 50 ps at FF (about 40 of 48 in
run 13), and the root muxes give about 6 ps of the spread at FF and 10 ps at
SS. The tree offset has grown to 16 ps at FF. The channel 0 capture
registers hang on the late leaves of ``dfi_clk0``, whose registers spread
over 21 ps at FF against 5 ps on ``dfi_clk1``, and the pads match only the
mean arrival of each tree at its crossing registers. The worst channel 1
input sees an offset of 4 ps and is 11 ps better off. All but four port
buffers are RVT already, so slower port buffers have nothing left to give.

Against run 13 (4,137 buffers, 4.11%), run 21 holds 1,564 fewer buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 21
   * - Shift-mode ``aclk`` mean at SS
     - 401.8 ps
     - 301.9 ps
   * - Tree offset at FF, worst channel input
     - 8.4 ps
     - 16.2 ps
   * - Delay of one port hold buffer at FF
     - about 15 ps
     - 13.2 ps
   * - Hold buffers
     - 4,137 (4.11%)
     - 2,573 (2.19%)
   * - Needed (estimate)
     - 2,317
     - 2,221
   * - Held beyond the need (estimate)
     - about 1,820
     - about 350

The repair of missed ends alone saved about 1,470 buffers, the drop in what
the layout holds beyond its need. The shorter shift insertion saved about
540. That figure comes from lengthening each ``scan_clk`` branch by a derate
until the ``aclk`` mean in shift mode is back at 401.8 ps at SS, on which
the run 21 layout would need 2,758 buffers (its channel groups 2,495 instead
of 1,982). The two savings are partly spent elsewhere, since at the run 13
insertion this layout would need about 440 buffers more than run 13 did. A
hold buffer now gives 13.2 ps at FF against about 15 ps, and the channel 0
offset has doubled.

Shift-mode data checks
----------------------

In shift mode ``scan_en`` is high, and every scan flip-flop takes its scan
input. The kit's ``SDFHx1`` checks its data input ``D`` under ``!SE`` and
also carries an unconditional default check, which the timer keeps. In
release 1.1 that default check cost 2,473 of the 2,575 hold buffers: the
channel inputs met the ``scan_clk`` budget of 0 ps at FF only through
buffers (section Port inputs in shift mode).

With ``SE`` high the cell's next state is ``SI`` whatever ``D`` does, so
the data checks of the flip-flops that the functional inputs feed protect
nothing in shift mode. The shift constraints remove exactly those paths:
from each functional input port (channel, descriptor, register port,
``axi_rready`` and the four resets, which reach data inputs through the
test bypass of their synchronisers) to the ``D`` pins of the flip-flops in
its fan-out. Setup and hold go together, because a port that keeps a setup
path must keep its hold check. The scan input checks, every path that
starts at a register but those into the ``D`` pins of the hand-off
registers (section `Clocks and crossings`_), the enable pins of the clock
gates and all of functional mode stay timed.

The proof is the cell's function with ``SE`` = 1, and the scan shift test
(``make check-scan``). In that test every functional input, the resets
included, flips in the same time step as every rising edge of
``scan_clk``, in either order with the flip-flops, and every chain must
still shift its pattern exactly.

The constraint check counts the cut ends per group of inputs and fails on
any other end that lost its checks (run 27). The first stages of the reset
synchronisers, which are not scan flops, keep theirs.

.. list-table::
   :header-rows: 1

   * - Inputs
     - D pins of scan flops cut
   * - ``ch0_*``
     - 278
   * - ``ch1_*``
     - 278
   * - ``desc_valid``, ``desc_id``, ``desc_beats``, ``desc_map``
     - 80
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - 42
   * - ``axi_rready``
     - 310
   * - ``aresetn``, ``dfi_rst0_n``, ``dfi_rst1_n``, ``reg_rst_n``
     - 1,017

The channel inputs then hold no hold buffer, and the port class fell from
2,599 buffers to 60 (run 28).

Spare cells
-----------

Release 2.1 is a new base layout of exactly the function of release 2.0,
with islands of spare cells placed in it, so that a later fix can be made
by changing metal alone. The RTL is that of release 2.0 and ``IDENT`` stays
0x524D023F. The spares are added by ``flow/spares.tcl``, which the global
placement stage runs after the placer and before the scan stitch, while
the layout has no clock tree yet. Every spare instance is named
``spare_NN_CELL_K``, where ``spare_NN`` is its island, ``CELL`` the kit cell
without its suffix and ``K`` a count from 0.

Island grid
~~~~~~~~~~~

The islands stand on a grid that spans the core in equal steps of at most
20 um: 9 columns 19.81 um apart and 6 rows 19.80 um apart. A centre whose
island would overlap a macro keep-out moves to the nearest free place, and
is dropped where that lies more than half a step away, since a neighbour
then covers the same cells. The macro rows therefore keep islands only in
the strips beside them. The grid and its snap are in
``flow/spare_grid.tcl``, which the spare check reads as well.

.. list-table::
   :header-rows: 1

   * - Row
     - Centre y (um)
     - Islands
     - Centres x (um)
   * - Strip east of the slice 0 row
     - 12.06
     - ``spare_00`` to ``spare_02``
     - 133.51 (moved 2.6 um east, off the keep-out of bank 3), 150.71, 170.51
   * - Band, four rows
     - 31.86, 51.66, 71.46, 91.26
     - ``spare_03`` to ``spare_38``, nine a row
     - 12.06 + 19.81 k, k = 0 to 8
   * - Strip east of the context store
     - 111.06
     - ``spare_39``
     - 170.51

That gives 40 islands. A point of the band lies at most 14.0 um from an
island centre (half the diagonal of a grid cell), and the strips are
covered by their own islands, so every standard cell is within 20 um of
one. On the layout of run 36 the farthest cell is 14.0 um from its nearest
island, and every island has a neighbour within 20.0 um (``spare_00`` and
``spare_09`` are the farthest pair).

Island contents
~~~~~~~~~~~~~~~

The mix is sized from the one functional ECO that this block has had. The
counter freeze of release 1.1 took 3 scan flip-flops, 17 gates (mostly
two-input NAND and NOR, AND-OR and OR-AND terms, and inverters for the
polarity of the QN outputs) and 2 hold buffers. One island holds 3 flops,
17 gates, 2 buffers and a delay cell, so a change of that size finds its
flops in one island and its gates in one or two, depending on their kinds
(an island has two XOR-type cells and two of each AOI and OAI, for
example). All cells are LVT, the main flavour.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Use in an ECO
   * - ``SDFHx1``
     - 3
     - 1.094
     - New register or pipeline stage
   * - ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``
     - 2, 1, 2, 1
     - 0.641
     - Two-input terms, in two drive strengths
   * - ``NAND3x1``, ``NOR3x1``
     - 1, 1
     - 0.321
     - Address and state decodes
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.525
     - Mux and enable terms
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - 0.350
     - Comparisons and parity
   * - ``INVx1``, ``INVx3``
     - 2, 1
     - 0.160
     - Polarity, and a stronger driver
   * - ``BUFx2``, ``HB1xp67``
     - 2, 1
     - 0.204
     - Hold and long-wire buffers, and a delay cell
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - 0.087
     - The island's own constants
   * - Island
     - 25
     - 3.382
     -

The 40 islands hold 1,000 cells, 135.3 um2 or 1.33% of the 10,155.5 um2 of
standard cells in run 38, within the 1 to 2% that was aimed for. Their
leakage at TT is 1.14 uW, against 29.61 uW for all cells (3.9%). The 120
spare flops sit on ungated leaves and are clocked every cycle, which costs
about 30 uW at TT, 0.2% of the workload power of release 2.0. There is no
spare clock gate: a gate would add a stage under a leaf and take the shift
insertion of 331.6 ps past 350 ps (release 2.0), and an ECO that needs a
gated bank can use a spare flop's enable logic instead.

Ties, outputs and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate, buffer and delay cell is tied to its island's
``spare_NN_tie_lo`` net, and every output is left open, so no spare
switches or loads a functional net. ``spare_NN_tie_hi`` has no load and is
there for an ECO that needs a constant 1. The gates, buffers, delay cells,
ties and both tie nets are dont_touch, so that repair neither sizes,
buffers nor removes them. Each tie-low net has 44 loads, which repair
would otherwise split.

Spare flops
~~~~~~~~~~~

A spare flop (``SDFHx1``) has D on the island's tie-low net and SE on
``scan_en``, and is clocked from the output of its tree's root mux before
the tree is built. The tree builder then hangs it on an ungated leaf of
that tree, as it does every ungated register. It can never land behind a
clock gate, whose output nets the builder leaves alone, nor on a slice
write-clock spine, which is laid after the builder has run. The flops are
not dont_touch, since the builder must wire their clock pins.

Every flop of an island takes the tree that clocks most flops within
20 um of its centre, which is ``aclk`` everywhere, since even in the west
band the hand-off registers outnumber the capture registers. Each smaller
tree then takes the second and third flops of the two islands nearest the
centroid of its own flops, among those that no larger tree has taken. So
``dfi_clk0`` has four spare flops in ``spare_03`` and ``spare_12``,
``dfi_clk1`` four in ``spare_21`` and ``spare_30``, ``reg_clk`` four in
``spare_31`` and ``spare_32`` beside the register block, and ``aclk`` the
other 108. A change of three flops on any tree finds them in two
neighbouring islands. No spare flop can be on a slice write-clock spine,
so a change of the macros' write-side timing must use the DFI tree's
leaves.

The stitch finds the spare flops as it finds every scan flop, by walking
each tree from its mux, and puts each into a chain of its own tree by
location. The chains keep their trees and number: 13 on ``aclk`` of 949 or
950 flops, 283 on each DFI tree and 113 on ``reg_clk``. A spare flop's scan
hop is timed like any other and may get hold buffers. Its output net is
given the layers M2 to M5 before global routing, so that an ECO which
takes the flop and routes that net again below M6 leaves the upper layers
as they are, and the spare check holds it there.

Reaching an island
~~~~~~~~~~~~~~~~~~

An ECO takes the spares of the islands nearest to the cones it changes.
It rewires only spare pins and the inputs of the registers whose next
state changes: a spare input leaves the tie net for a functional net, a
spare output gets a new net, and no cell is added, removed, moved or
resized. A spare flop is taken by rewiring its D and adding loads to its
QN net, which keeps its next scan input, so its clock leaf and chain
stay, and the clock trees stay frozen. An existing net that gains a spare
input is routed again below M6, so the map refuses a net with wires on M6
or above. A spare flop taken into a
crossing needs that crossing's constraints in the ECO's own SDC, because
the functional SDC's synchroniser exceptions match only the register
block's synchronisers by name.

Checks of the spares
~~~~~~~~~~~~~~~~~~~~

``scripts/check_spares.tcl`` rebuilds the expected islands from the grid,
lists each with its centre, cell count and the trees of its free flops,
and fails on a missing or wrongly sized cell, a cell more than 8 um from
its island's centre, a spare gate whose input leaves its tie net or whose
output drives, a spare flop whose D is not tied, whose clock is not on an
ungated net of its tree (the root mux's output before the tree is built,
a leaf after) or whose output reaches more than the next scan input (hold
buffers on that hop included) or whose output net runs above M5, a spare
that belongs to no island, a
standard cell more than 20 um from every island, and a spare area outside
1 to 2%. An ECO's list of used spares exempts those from the wiring
checks. CI runs it on the globally placed layout with the floorplan check,
and ``make signoff`` on the final layouts of releases 2.1 and 2.2.

The rest of the flow needs no exception for the spares. The gate placement
and sizing, and the floorplan check of gate loads, look only at clock gate
cells, and there is no spare gate among them. The clock check holds every
spare flop to an ungated leaf of its tree in both modes, beside the skew
and insertion limits.

ECO stage
---------

The last changes to the layout are made by a script on the routed
database, ``flow/eco.tcl``, which ``make`` runs as the stage ``eco``
between detailed routing and fill. It reads the routed database and its
SPEF and makes four kinds of change, each only where the extracted wires
call for it:

- A scan clock branch whose tree leads the latest tree by more than 10 ps
  at the crossing registers in shift mode at SS is padded in front of its
  mux.
- A DFI or ``reg_clk`` tree that leads ``aclk`` by more than 10 ps at its
  crossings in functional mode at SS is padded ahead of its mux, where
  only the functional clock passes.
- A slice write clock that leads its registers by more than 40 ps at SS
  is padded at the buffer beside its macro.
- Hold is repaired at the 5 ps margin in both modes at SS, TT and FF on
  the extracted wires. The repairs before routing mend only the ends under
  the margin, so this step finishes the few that extraction leaves under
  it.

Every other cell is locked while the new cells are legalised. The wires of
each net that a new cell touches are removed, and global and detailed
routing run again on those nets alone. The stage writes
``6_5_eco.odb`` with its SPEF. Because it is an ordinary stage with its
inputs hashed, ``make signoff`` rebuilds the signed layout from a clean
checkout, ECO included.

Counter freeze ECO
------------------

Release 2.0 has the counter freeze in its RTL, and this section records how
release 1.1 added it. The ECO's patch, script and sign-off configuration
are kept at commit ``c3db75d``, where ``make signoff`` rebuilds releases 1.0
and 1.1 byte for byte.

Release 1.1 adds the counter freeze (``CONTROL`` bit 2) as a functional
ECO on the routed layout of release 1.0. The RTL of release 1.0 stays as
it is, so ``make`` still builds the signed-off database. The change is a
patch of one file, ``eco/rrm_csr.patch``, which ``make`` applies to a copy
of the RTL under ``build/rrm_eco``: ``control`` and its synchroniser grow
by one bit, the counters count only while ``control_synced[2]`` is low,
and ``IDENT`` reads version 0x02. No other module changes, and no port is
added. The testbench and reference model change by a second patch,
``eco/rrm_tb.patch``.

The patch touches these registers and cones and nothing else:

.. list-table::
   :header-rows: 1

   * - Register or cone
     - Clock
     - Change
     - Cells
   * - ``u_csr.control[2]``
     - ``reg_clk``
     - New scan flip-flop, loaded from ``csr_wdata[2]`` by the write
       enable of ``control[1]``, reset to 0 with it. Its next-state gate is
       a copy of that of ``control[1]``, and an inverter on its QN gives
       the true value to the synchroniser and the read word.
     - 1 flip-flop, 2 gates
   * - ``u_csr.u_control_sync`` bit 2
     - ``aclk``
     - Two new scan flip-flops, ``stage1[2]`` and ``stage2[2]``, free of
       reset and of any gate, as bits 0 and 1 are. The one inverter
       between them restores the polarity of the QN output, exactly as in
       bits 0 and 1.
     - 2 flip-flops, 1 inverter
   * - Counter enables
     - ``aclk``
     - The registered event of each counter is gated with the freeze: an
       OR with the freeze where the event is active low, an AND with its
       complement where it is active high. The event registers feed their
       counters and nothing else, so the gate takes over every functional
       load of the event, on the first net after the register that has
       more than one load. Every enable wire of the counter then derives
       from the gated net. One inverter makes the freeze from the QN of
       ``stage2[2]`` for the OR gates.
     - 6 gates, 1 inverter
   * - ``csr_rdata[2]``, ``[8]``, ``[9]``
     - ``reg_clk``
     - The local read word changes in three bits. Bit 2 now reads
       ``IDENT`` bit 2 or ``control[2]``, which is the function of bit 1
       with ``control[1]``, so its next-state gates are replaced by a copy
       of those of bit 1. Bit 9 takes the function of bit 8 (``IDENT``
       version bit set) and bit 8 that of bit 10 (reads 0 locally) in the
       same way. The copy takes the bit's own flip-flops (``answer_data``
       synchroniser, feedback) and shares the decodes of address and port
       state.
     - 6 gates added, 6 removed

The patch therefore adds 3 flip-flops and about 17 gates, with some hold
buffers on the new paths, and removes the six gates of the old read-word
cones. The targets count logic and buffer cells. Fill and decap cells are
counted apart: every fill cell is taken out, the new cells are legalised
with every cell of release 1.0 locked, hold is repaired, and every fill
cell is put back in its place under its own name unless a new cell now
stands there. The gaps left beside the new cells get new fill. The run
record gives the counts of both kinds.

The new cells go beside the logic they join. ``control[2]`` and the
``csr_rdata`` gates stand among the register-port flip-flops at the north
edge, east of the slice 1 row. The synchroniser flip-flops stand beside
``stage1[1]`` and ``stage2[1]``. Each counter gate stands at the centroid
of the loads that it takes over, so the nets it drives follow the old
routes. No start cell moves.

Each new flip-flop takes the clock net of its sibling (``control[1]``,
``stage1[1]``, ``stage2[1]``), which is a leaf of the existing tree, so
the ``reg_clk`` tree gains one sink and the ``aclk`` tree two, and no tree
gains a level. The scan enable comes from the sibling's scan enable
buffer. The scan chains take the new flip-flops next to their siblings:
``control[2]`` right after ``control[1]``, and ``stage1[2]`` then
``stage2[2]`` right after ``stage2[1]``. A synchroniser's first stage is
thus followed by its second stage, and no chain ends on it. Two chains
grow, by one and by two flip-flops, and the hand-off chain order is
written again from the layout.

Setup and hold are repaired at the 5 ps margin in both modes at SS, TT
and FF on the extracted wires, with buffers only. The wires of every net
whose pins changed are removed and routed again by incremental global
and detailed routing. The script is ``flow/eco_freeze.tcl``, a stage with
its own database under ``build/rrm_eco``, and ``make signoff`` runs it
after the release 1.0 layout is built.

While bit 2 is 0 the ECO netlist behaves as that of release 1.0, so a
gate of the wrong kind or in the wrong place would pass every 1.0 test.
The sign-off configuration of release 1.1 (``signoff/rrm_eco.toml``)
therefore proves the ECO netlist equal to the patched RTL, resynthesised,
register by register. It has the limits of release 1.0, a ``[frozen]``
table that holds ports, pins, outline, placement and clock trees to the
1.0 database, and goals of at most 100 cells added, 25 removed and 2% of
the nets routed again. The testbench patch adds a run that freezes the
counters in mid-traffic, and every 1.0 run goes on passing on the patched
copy.

Metal-only ECO
--------------

Release 2.2 changes the register map of release 2.1 and nothing else, as a
metal-only ECO on its routed layout. ``STATUS`` bit 12 reads the counter
freeze as the ``aclk`` side applies it, that is ``control_synced[2]``
after the synchroniser, the bit that stops the counters. ``IDENT`` reads
0x524D033F, version 0x03, so software can tell that the bit exists. The
RTL of release 2.1 stays as it is. The change is the patch
``eco/rrm_csr.patch``, and the testbench's is ``eco/rrm_tb.patch``; ``make``
applies both to copies under ``build/rrm_eco``. The patched bench reads
``IDENT`` version 0x03, and checks bit 12 on every ``STATUS`` read, which
may show either value from one ``aclk`` cycle before ``csr_ack`` rises to
four after a change of the freeze. Its run ``freeze_status`` sets and
clears the freeze and reads ``STATUS`` at once, and resets each domain
alone with the freeze set and clear, with a read during and right after
the reset. ``aresetn`` and each channel reset leave bit 12 at the freeze,
since neither touches ``CONTROL`` or its synchroniser, and ``reg_rst_n``
clears it with ``CONTROL``. The patched RTL passes the patched bench, and
the unpatched RTL fails it at its first ``IDENT`` read.

Cones
~~~~~

Two next states change, and no flip-flop or crossing is added:

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Clock
     - New term of the next state
     - Spares
   * - ``u_csr.answer_data[12]``
     - ``aclk``
     - Loaded in ``SERVE_IDLE`` with ``request_synced`` high, an address
       outside 4 to 9 (``STATUS``), and ``control_synced[2]`` set
     - ``spare_30``: ``NOR3x1``, ``NOR2x1``, ``INVx1``
   * - ``u_csr.csr_rdata[8]``
     - ``reg_clk``
     - The ``IDENT`` term of bit 9: an idle, local read of address 0
     - ``spare_32``: ``NOR3x1``, ``NOR2x1``, ``INVx1``

Each term is a NOR of nets that the netlist of release 2.1 already has,
and it is ORed into the flip-flop's old next state, so the old cone keeps
its cells and its function outside the new term. ``flow/eco_map.py`` finds
those nets by truth table over the registers and ports of each cone: it
takes the cheapest set of at most three existing nets, either polarity,
whose NOR is the term, weighing each by its distance from the flip-flop
and an inverted one by the cost of a spare inverter. Two nets take the
recipe ``OAI21x1`` and ``INVx1`` (the OR of the old next state and the
inverted term), three take ``NOR3x1`` for the term and ``NOR2x1`` and
``INVx1`` for the OR. The map then takes the nearest island that holds
the recipe's cells, checks the edited cones by truth table again, and
writes the list of used spares that the spare check reads. A net with
wires on M6 or above is never taken, because the changed nets are routed
again below M6. On the final layout of release 2.1 both terms need three
nets, none of them inverted: the freeze and the address decode reach
``answer_data[12]`` through nets below M6, and the ``IDENT`` term of bit 9
is the NOR of three nets of its cone (runs 36 and 37). An earlier layout
of the same RTL, whose cones synthesis and placement had split otherwise,
took the two-net recipe for bit 8.

Layers
~~~~~~

The script ``flow/eco_status.tcl`` rewires the spare pins and the two D
pins on the routed database of release 2.1 and writes it as DEF. The
router's incremental mode on a routed database moves neighbouring wires
and clock trunks, M6 and M7 among them, whatever their wire type, and a
lower top layer on such a database stops at the old guides. The changed
nets are therefore routed in a scratch session (``flow/eco_route.tcl``),
read from that DEF, in which every other net is made special with its
wires as special shapes, and the top routing layer is M5. Their wiring
is then spliced into the edited DEF (``flow/eco_splice.py``). The result
must equal the DEF of release 2.1 byte for byte in every section but
``NETS``, and there in every net but the changed ones, whose count grows
by the new nets. The changed nets are the new nets, the existing nets
that gained a spare input, and the two tie nets that lost one: 16 in
all, 6 of them new, against the goal of at most 1,333, 2% of release
2.1's 66,669 nets (run 37).

M6 to M9 and the vias V6 to V8 keep the wires of release 2.1, and so do
the cells, the fill and the base layers. Fill is not run again, since no
cell moved.

Hold and timing
~~~~~~~~~~~~~~~

The spliced layout is timed on extracted wires in both modes at SS, TT
and FF, every end included, since the existing nets that gained a spare
input slow their other loads too and the new terms make new paths. A hold
miss would be padded with the islands' ``BUFx2`` and ``HB1xp67`` cells
alone, never with a new cell, so the stage stops on any setup or hold
miss and reports the slack at the two changed flip-flops. Both meet setup
and hold with margin, and the worst slack of every scene stays that of
release 2.1 (run 37).

A miss is mended by the pad step (``flow/eco_pad.py``). For each changed
flip-flop whose hold slack lies under a floor in any scene, it takes the
free ``HB1xp67`` nearest the flip-flop, or else a free ``BUFx2``, and adds
to the map a new net and three connections that put the cell in front of
the D pin: the cell's input leaves its tie for the old D net, and its
output drives the pin. The ECO then runs again from the layout of release
2.1 with the padded map, through the same edit, held route, splice and
timing, and the pad joins the list of used spares that the spare check
reads. One pad a flip-flop is tried, and the stage stops if the floor is
still missed. Release 2.2 needs no pad. The step was tried on it with a
floor of 80 ps, over the FF hold of both changed flip-flops (69.3 and 78.2
ps), and both took one pad and met the floor with setup met. The trial
runs at commit ``42b777d`` (``make eco-hold-pad``); release 2.3 mends
hold with new buffers instead (section `Bypass ECO`_).

Sign-off
~~~~~~~~

``signoff/rrm_eco.toml`` has the limits of release 2.1 and compares the
ECO netlist with the patched RTL, resynthesised. Its ``[frozen]`` table
starts from the final DEF of release 2.1 and keeps:

.. list-table::
   :header-rows: 1

   * - Item
     - Held to release 2.1
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - Every port, pin shape, pin order and the die and core
   * - ``base_layers``
     - The same cells in the same places, fill included
   * - ``clock_tree``
     - The tree cells, their places and sinks
   * - ``layers``
     - M6, V6, M7, V7, M8, V8 and M9, wires and vias

Its goals are 0 cells added, 0 cells removed and at most 1,333 nets routed
again, 2% of release 2.1's 66,669 nets. The spare check runs on the ECO layout
with the list of used spares, so every other spare is still held to its
ties and chain.

Bypass ECO
----------

Release 2.3 mends release 2.2 as an ECO on its routed layout. It changes
three things and nothing else:

- A beat that loses its bypass cycle to a beat handed off in the same
  cycle is read from its slice one cycle later (section `Queues and loaded
  entries`_). Release 2.2 matched a hand-off only in the cycle after the
  load, so such a beat waited for its chunk to complete and left up to
  three cycles later, with idle R cycles between.
- The assertions ``a_handoff_phase`` and ``a_read_after_write`` are off
  while ``scan_en`` is high (section `Channel ingress`_). This changes no
  netlist.
- The functional constraints time the same-edge hold of the capture
  registers into the hand-off registers and their gates' enables (section
  `Clocks and crossings`_).

The RTL, bench and constraints of release 2.1 stay as they are. The
changes are the patches ``eco/rrm_queues.patch``,
``eco/rrm_assertions.patch``, ``eco/rrm_tb_2_3.patch`` and
``eco/rrm_func_sdc.patch``, which ``make`` applies after those of release
2.2 to copies under ``build/rrm_bypass``. The patched bench adds the runs
``paired_handoff`` and ``shift_inputs``, and the RTL of release 2.2 fails
both (Verification, section Release 2.3).

Cells
~~~~~

The queues need a registered copy of ``handoff_valid`` for each channel,
the seen flag, and their bypass matches split between the two cycles. In
the netlist of release 2.2 each ``handoff_valid`` flop drives a buffer
tree of 52 gate pins. ``flow/eco_bypass.py`` follows every pin to the
registers it reaches: 32 reach only the queues' bypass flops of that
channel, and these are the tags' matches. They move to the match flag,
``handoff_valid`` OR seen, built from the two flops' QN by a ``NAND2`` (and
an ``AND2`` for the pins that took the inverted flag); the other 20 stay
on ``handoff_valid``. The seen flags are two spare flops of ``spare_26``,
on ungated ``aclk`` leaves and 5.6 um from the centre of the matches, so
no clock sink is added. In each queue the old next state of each bypass
flop, now matching in both cycles, is masked by ``handoff_valid`` with an
``AND2`` at the flop. An ``AO221`` ORs the two next states under their
seen flags into the old next state of ``ready_q``, and an ``AOI221``
takes the same terms and the inverted old next state of ``lost_q``. The
old next states hold the queues' synchronous reset, so the new terms are
0 in reset. The ``AO221`` and ``AOI221`` are SLVT and placed between the bypass flops'
drivers and the queue flops, because the bypass next states are on the
queues' slowest paths. That makes 88 gates.

Layout
~~~~~~

``flow/eco_edit.tcl`` reads the routed layout of release 2.2, takes the
fill out, locks every cell, adds the gates at their places and rewires
the pins. Detailed placement then moves only the new gates. The new nets
are buffered with every net and cell of release 2.2 held, routed by
incremental global and detailed routing, and extracted. On the extracted
wires ``flow/eco_repair.tcl`` mends setup at SS by threshold swaps alone,
each on the slowest cell that is not SLVT of the worst path, until the
worst slack reaches ``ECO_SETUP_MARGIN``. A swap keeps the cell's outline
and pins, so no wire moves. Hold is then repaired to ``HOLD_MARGIN`` at
every corner and in both modes, and the buffers are placed and routed the
same way. ``flow/eco_timing.tcl`` stops the build on any setup or hold
miss on the extracted wires, and the finish of release 2.1 fills the rows
again.

On the layout of release 2.2 the same-edge hold of the hand-off paths is
met at SS and TT and misses at FF by up to 4.7 ps on two ends of channel 0,
where the gated clock of the hand-off registers arrives 44 ps after the
capture register's. The bypass next states arrive about 1,060 ps into the
cycle at SS, 60 to 130 ps before their flops need them, so the new gates
cost setup: -49.8 ps after the edit. The flow's extraction reads these
paths about 19 ps slower than sign-off does, so the swaps take them to
55.4 ps, near the base layout's worst of 57.1 ps, and the timing of the
hand-off views stays within 2% of the period of sign-off's: 96 swaps. Three
hold buffers then go before hand-off data pins, and hold at FF is 5.2 ps
again, on the scan hop of release 2.1 (run 41). The router gives the 100
new nets their wires and rewires 353 existing nets, 78 whose pins changed
and 275 others, two ``aclk`` leaf nets and wires on M6 and M7 among
them. That matters little here, since the new cells change every mask,
and every moved wire is timed again.

Sign-off
~~~~~~~~

``signoff/rrm_bypass.toml`` has the limits of release 2.1, times the
patched constraints and compares the ECO netlist with the patched RTL,
resynthesised. Its ``[frozen]`` table starts from the final DEF of release
2.2 and keeps the ports, pin shapes, pin order, outline and die, the clock
trees with their sinks, and the place of every cell of release 2.2, fill
aside. Its goals are at most 150 cells added, none removed and at most
1,333 nets routed again, 2% of the 66,675 nets of release 2.2.

Waiting-head ECO
----------------

Release 2.4 mends release 2.3 as an ECO on its routed layout. It changes
one thing: a head that is ready and not lost stays ready until its grant
(section `Queues and loaded entries`_). In release 2.3 a beat that the
second match found written, and that lost the round-robin in that cycle
too, was made ready again only by its chunk's arrival, which for a lower
half comes two cycles later, so the R channel could idle while it waited.
The RTL and bench change by the patches ``eco/rrm_queues_2_4.patch`` and
``eco/rrm_tb_2_4.patch``, which ``make`` applies after those of release
2.3 to copies under ``build/rrm_ready``. The bench adds the run
``missed_match``, and the RTL of release 2.3 fails it (Verification,
section Release 2.4 runs).

Cells
~~~~~

The new term of each queue is ``ready_q`` AND NOT ``lost_q`` AND NOT the
queue's grant, outside the synchronous reset. The old next states of
``ready_q`` and ``lost_q`` are the outputs of release 2.3's ``AO221`` and
``AOI221``, and they already hold the reset. ``flow/eco_ready.py`` finds
the grant and the reset among the nets in the fan-in of the old ready
candidate, the ``AO221``'s input C: 1,024 random states of the selector's
round-robin registers, the queues' request flops and the reset
synchroniser pick the nets that match, and the solver must prove the one
that is taken equal to the grant, or to the reset, in every state. In
queue 11 the nearest matching net was not the grant and was passed over.
Each queue then takes five gates beside its flops: an inverter that gives
``lost_q`` (``ready_q`` in queue 6, whose grant is found inverted), a
``NOR3`` or ``AND3`` for the term and an ``OR3`` or ``NAND3`` for its
complement, an ``AO21`` that ORs the term, gated by the inverted reset,
into the next state of ``ready_q``, and an ``OA21`` that keeps ``lost_q``
at 0 for a waiting head unless the old candidate is ready by itself,
as it is after a channel reset. The gates that the grant drives are SLVT.
That makes 80 gates, and no spare cell is used.

Layout
~~~~~~

``flow/eco_edit.tcl``, ``flow/eco_repair.tcl`` and ``flow/eco_timing.tcl``
run as for release 2.3, from the routed layout of release 2.3. The term
itself is not critical: the grant reaches it at about 780 ps into the
cycle at SS, and its path ends 293 ps before the flop needs it. The cost is the new ``AO21``
and ``OA21`` behind the old ``AO221`` and ``AOI221``, which end the
queues' slowest paths, so the flow's extraction reads setup at -62.1 ps
after the edit. 103 threshold swaps take it to 54.9 ps, and no hold
buffer is needed (run 43). The router gives the 80 new nets their wires
and rewires 407 existing nets, 104 whose pins changed and 303 others, two
``aclk`` leaf nets and wires on M6 and M7 among them. Every moved wire is
timed again.

Sign-off
~~~~~~~~

``signoff/rrm_ready.toml`` has the limits of release 2.1, times the
constraints of release 2.3 and compares the ECO netlist with the patched
RTL, resynthesised. Its ``[frozen]`` table starts from the final DEF of
release 2.3 and keeps the ports, pin shapes, pin order, outline and die,
the clock trees with their sinks, and the place of every cell of release
2.3, fill aside. Its goals are at most 150 cells added, none removed and
at most 1,335 nets routed again, 2% of the 66,775 nets of release 2.3.

Port budgets
------------

The budgets of the channel, R, descriptor-input and register ports are
the specification's. They count from the mean clock arrival at the
registers, so the block's own insertion delay cancels at the ports. The
others are chosen as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Derivation
   * - ``desc_*`` outputs
     - 470 ps of the 937 ps cycle outside, 0 ps hold
     - The same split of the cycle as the descriptor inputs, which leaves
       467 ps inside the block
   * - ``scan_out`` in ``func``
     - 470 ps, against the tree of each chain
     - As the descriptor outputs
   * - Every port in ``shift``
     - 4 ns of the 10 ns period, 0 ps hold
     - The same share as the register port
   * - ``test_mode``, ``scan_en``, ``scan_in`` in ``func``
     - Case analysis
     - Static in functional mode
   * - Input drivers
     - ``BUFx2_ASAP7_75t_L``
     - A small buffer of the neighbouring block
   * - Output loads
     - 4 fF
     - About 20 um of wire at 0.17 fF/um and one receiver input
   * - Reset inputs
     - One period of the synchroniser's clock, no hold check
     - The synchroniser retimes the reset
   * - ``reg_clk`` to and from ``aclk``
     - One ``aclk`` period, no hold check
     - The address and read word settle a cycle ahead of their handshake

The specification gives ``reg_clk`` and ``scan_clk`` no setup
uncertainty. The constraints use 10 ps on both, which is no easier.

Protocol models
---------------

Two Murphi models are checked with Rumur when you run ``make model``. Each
run uses four threads and must finish within five minutes. A run that
times out or ends with a violated property fails the target, and so does a
run of an unfixed rule that does not stop at its counterexample.

The message model covers descriptors and allocation, tagged chunk returns
with epochs, R beats, ``aresetn``, dfi resets and ``chN_drained``. It uses
two contexts, two slots per ring, two queues, bursts of one to three beats
and two channels. The main run allows one reset in a sequence (4.2 million
states), and a run with one queue allows two before recovery (0.9 million
states). Deadlock freedom is shown by a measure that every step of a
draining environment lowers. It leaves out:

- the register port, ``CONTROL`` and the counters;
- ``chN_error`` and data values (a beat carries the tag of its return);
- the four-cycle window after a dfi reset;
- simultaneous release of ``aresetn`` and a dfi reset;
- all timing, and new descriptors while a reset sequence is open or a
  burst with lost chunks drains.

The pipeline model runs cycle by cycle with five credits, the four-cycle
landing, the output register and four skid entries. Each order queue has
its register entries (``REGISTER_ENTRIES``, three in the block), one link
per context, and a list head and tail. A new burst joins its queue in the
cycle after the allocation, either straight into an entry or behind the
list tail. The loader is modelled as its three stage registers: the
picked list head, the entry read from the context store and tracker row,
and the assembled entry that lands after the pop of its cycle. Every
entry and every load carries its own arrival bits, and the eligibility
of a head is taken from its entry, not from the tracker row.

The model checks these properties:

- R beats leave in allocation order per ID, with RLAST on the last beat.
- The register entries, the load being assembled, the list and the
  joining burst of each queue hold exactly the bursts of that queue whose
  last beat is not granted, in allocation order.
- The loader reads only the burst at the list head, and a landing load or
  a joining burst always finds a free entry.
- Every entry and every load holds the same arrival bits as the tracker
  row of its burst.
- Some forward step is always available unless the block is idle. A load
  in flight, a joining burst and a list whose queue has room for a load
  all count as steps, so a head whose data has arrived is always granted
  in the end.
- Contexts, ring slots and slice words are never reused while the R
  channel or a return can still see them.

A list is used only when a queue has more bursts than register entries,
so the model is run at several sizes:

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Contexts
     - Queues
     - Beats
     - States
     - Seconds
   * - ``rrm_pipeline``
     - 3
     - 2
     - 2
     - 1 to 3
     - 5,164,881
     - 170
   * - ``rrm_pipeline_loader``
     - 3
     - 5
     - 1
     - 1
     - 1,750,659
     - 110
   * - ``rrm_pipeline_loader_two_beats``
     - 2
     - 4
     - 1
     - 1 or 2
     - 2,644,529
     - 122
   * - ``rrm_pipeline_loader_two_queues``
     - 1
     - 4
     - 2
     - 1
     - 3,799,682
     - 185
   * - ``rrm_pipeline_2_5``
     - 3
     - 2
     - 2
     - 1 to 3
     - 5,164,881
     - 100
   * - ``rrm_pipeline_2_5_loader``
     - 3
     - 5
     - 1
     - 1
     - 1,468,757
     - 48
   * - ``rrm_pipeline_2_5_loader_two_beats``
     - 2
     - 4
     - 1
     - 1 or 2
     - 2,338,978
     - 59
   * - ``rrm_pipeline_2_5_loader_two_queues``
     - 1
     - 4
     - 2
     - 1
     - 3,450,833
     - 95

The first run never fills the list, because two contexts fit in the
three entries. ``rrm_pipeline_loader`` keeps the block's three entries
and gives one queue two loads in flight and a load that lands in the
third entry while the head waits. It has three slots per ring.
``rrm_pipeline_loader_two_beats`` has two loads in flight with bursts of
two beats. ``rrm_pipeline_loader_two_queues`` has loads of two queues in
the loader stages at once. Three more runs weaken the loader and must stop
at a counterexample (see the next section).

The constant ``LOADER_2_5`` switches the model to the loader of release
2.5, and the runs named ``rrm_pipeline_2_5`` repeat the four sizes with
it. The pick then addresses the context store and the read stage lands the
entry, a queue whose list head is being read may be picked again, taking
that head's link, if the list holds a burst behind it, and a load that
lands in a queue left with no entry can take a hand-off match of its first
beat in its landing cycle. Two more checks hold there: every pick takes
the first burst of its queue that is neither held nor loading, and no pick
is made from a list with no such burst. Three runs weaken this loader and
must stop: a pick beside a read that takes the stale list head stops at
"loader picks a burst that is not first in its list", a pick again while
the list holds only the burst being read stops at "loader picks from a
list with no burst left to pick", and a pick that leaves the loads in
flight out of the count stops at "load lands with no free entry". The
base size reaches no list, and with one entry a queue is never picked
again while its head is read, so the loader and two-beat sizes are the
ones that reach the new pick. The model has no pending link register, so
a fault in the link bypass of that pick is not modelled. The state counts
and seconds of the runs with ``LOADER_2_5`` are from the ``make model``
of run 45, on four threads.

Deadlock freedom is shown by an invariant that some forward step is
always available, because Rumur's liveness check does not finish at
these sizes. The pipeline model leaves out:

- every reset, lost chunks, epochs and pending changes;
- ``CONTROL`` (bypass always enabled), the register port and
  ``chN_error``;
- data values, throughput and latency figures, so the claim that one ID
  with 2-beat bursts carries one beat per cycle is not checked;
- a descriptor offered at the same edge as a chunk start;
- the choice between two queues that may be picked in the same cycle.
  No run reaches it, because with one register entry a queue may be
  picked only after its head has left, and only one head leaves per
  cycle. A size that reaches it (two entries, five contexts, two queues)
  did not finish in five minutes;
- an arrival in the cycle of the read stage at three register entries.
  A search of the whole ``rrm_pipeline_loader`` run found no such state,
  because arrivals are set only in one dfi phase and at that size the
  read stage never falls in it. The runs with two entries and with one
  entry reach it, and without the merge into the read stage the run with
  two entries stops at "arrival missing from an entry or load";
- a list with bursts of three beats, which occur only in the first run.

What the models found
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
   * - A return arrives while ``aresetn`` is still asserted. The epoch bit
       inverts only at the release, so the return matched and was
       accepted although no burst was live.
     - Every return on channel N is dropped and counted while an epoch
       change of channel N is pending. The specification and the channel
       ingress were changed.
   * - Two pulses of ``dfi_rst1_n`` before ``ch1_drained`` rise. The epoch
       bit inverts twice, so a read that the splitter held across both was
       accepted for a chunk already marked lost.
     - The same rule drops it.
   * - ``dfi_rst0_n`` pulsed inside ``aresetn``. The epoch bit is cleared
       and then inverted, and a held read matched again.
     - The same rule drops it.
   * - A one-beat burst leaves and frees its context before the upper
       half of its chunk is returned, and the context is given out again
       while that half is still due.
     - In the block the upper half is captured two cycles after the lower
       half, and the lower half leaves six cycles after its capture at the
       earliest, so the burst is still live. The specification states
       this. The message model, which has no timing, holds the context
       until the upper half is in.
   * - A context freed at the grant is given out again while its beat still
       waits in the output stage, and the upper half of a one-beat burst
       lands on a freed tracker row.
     - Contexts and slots are freed one cycle after the beat is accepted
       on the R channel, not at the grant.

   * - A queue is picked in the cycle after it was picked. Its list head
       is replaced only at the end of the read stage, so the same burst
       is loaded twice. It happens with one ID and one-beat bursts when
       three entries are held, a fourth burst is in the list, and two
       heads leave in consecutive cycles (run
       ``rrm_pipeline_pick_in_consecutive_cycles``).
     - A queue is not picked in the cycle after it was picked, as the
       specification states.
   * - A queue is picked while one of its loads is in the assemble stage,
       counting only its held entries. Two entries are held and the head
       waits for its data. The first load lands at the end of the cycle
       in which the second is picked, and the second lands two cycles
       later with no free entry (run ``rrm_pipeline_loads_not_counted``).
     - A load counts as in flight up to and including the cycle in which
       it lands. Because a queue is never picked in the cycle after it
       was picked, the load in the read stage always belongs to another
       queue, and this load is the only one that the term counts.
   * - A burst joins behind the list tail in the cycle in which the
       loader reads that tail. The read sees the link as it was before
       the cycle, empties the list, and the new burst is lost (run
       ``rrm_pipeline_no_pending_link``).
     - The link read takes the pending word, as the specification states.

Each counterexample has a directed sequence in the testbench (see the
verification page). Where the specification was silent, the models assume
that the splitter keeps unissued reads across both resets, that a read is
outstanding for ``chN_drained`` until its upper half has returned, and
that ``aresetn`` discards a descriptor waiting in the input register. The
pipeline model also assumes the following for the loader:

- The held entries in the pick condition and in the test for a free entry
  of a joining burst are counted at the start of the cycle, before that
  cycle's pop, which matches the example of a load picked in the cycle
  after a pop. A pick condition that counts after the pop also passed at
  the sizes of ``rrm_pipeline_loader`` and
  ``rrm_pipeline_loader_two_beats``, but that variant is not part of
  ``make model``.
- A joining burst, like a landing load, is written into the first entry
  that is free after the pop of its cycle.
- The round-robin pointer names the queue picked last, and a queue that
  may not be picked is skipped.
- An entry that lands or joins at the head of an empty queue can be
  granted in the next cycle. Up to release 2.4 the block grants such a
  head one cycle later, because only the three candidates that the
  specification names are judged, and in release 2.5 this still holds for
  a burst that joins directly. The model is therefore one cycle early
  there, which its checks of order, ownership and progress do not depend
  on.

RTL freeze
----------

The RTL is frozen at commit ``e6e9d24`` ("Drop every channel return while
an epoch change is pending"). The outline is fixed with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 182.574 um by 123.120 um, ``die_area_um2`` = 22,478.5
   * - Core
     - 178.254 um by 118.800 um (1.50:1), 21,176.6 um2
   * - Starting utilisation
     - (6,772 + 4,573) / 21,177 = 53.6%

From now on an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

Release 2.0 freezes its RTL at commit ``3c2fab3`` ("Declare the gated
register arrays as packed arrays"), with the clock gates in. Its first
routed layout, built by the record run of commit ``259d7fd`` (run 31),
passed the bench at gate level on the synthesised and the final netlist,
from three random starts and from all ones (sign-off ``gatesim``, 24 of 24).
The outline stays as frozen above, and a later RTL change needs a reason
from a report, a review or a failing test.

Release 2.1 keeps the RTL of release 2.0 (``a578d3b``) unchanged. The RTL
of release 2.2 is release 2.0's with ``eco/rrm_csr.patch``, frozen at
commit ``0730f40``. The patched bench (``eco/rrm_tb.patch``) passes on it:
sign-off ran that bench on the ECO configuration in run 38. A later change of the patch needs a reason from a report, a review
or a failing test.
