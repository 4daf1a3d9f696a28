Kranj-RRM interface
===================

Kranj-RRM takes one descriptor for every AXI read burst that the address
splitter accepts, parks the 64-byte chunks that the two LPDDR5X channel
controllers return in any order, and sends the burst's data as an in-order
AXI4 R stream of 256-bit beats. This page gives what you see at the ports
and registers. It is the reference for the testbench and the reference
model.

The sizing parameter is ``OUTSTANDING`` (64 to 128, 64 as built). It sets
the number of contexts, that is, of bursts that can be live at once.
``CTX_W`` is log2(``OUTSTANDING``), 6 as built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``aclk``
     - in
     - Main clock, 937 ps (1.067 GHz)
   * - ``dfi_clk0``, ``dfi_clk1``
     - in
     - Channel clocks, 1874 ps, rising edges aligned with every second
       ``aclk`` rising edge at the ports
   * - ``reg_clk``
     - in
     - Register port clock, 10 ns, asynchronous to the others
   * - ``scan_clk``
     - in
     - Scan shift clock, 10 ns, used only when ``test_mode`` is high
   * - ``aresetn``
     - in
     - Reset of the ``aclk`` domain, active low
   * - ``dfi_rst0_n``, ``dfi_rst1_n``
     - in
     - Reset of channel ingress N, active low
   * - ``reg_rst_n``
     - in
     - Reset of the register block, active low

Every reset is sampled by two flip-flops of its own clock before it acts.
It therefore asserts and releases on clock edges, and the clock must run
while the reset is asserted (at least four cycles of the slowest clock
involved). A domain's logic is in reset from the third edge of its clock
after the reset port falls until the third edge after it rises. The
reset of each domain alone is described under `Resets`_.

A dfi edge is a rising edge of ``dfi_clkN``. It coincides with an ``aclk``
rising edge. The ``aclk`` edge between two dfi edges is the mid edge.

``dfi_clkN`` may be held low for any number of ``aclk`` cycles while no
return of channel N is in flight, and only after a dfi edge with
``chN_valid`` low. A return is in flight from the dfi edge that launches
its lower half until the edge that captures its upper half. Reads may be
outstanding, and be issued, while the clock is held. The rising edges of a
held clock still coincide with ``aclk`` rising edges, but after an odd
number of held cycles they fall on the other half of them. The block
follows the new phase, and the latency limits under `Throughput and
latency`_ hold again from the next return.

Keep ``dfi_clkN`` running from the assertion of ``aresetn`` or
``dfi_rstN_n`` until the epoch change of channel N has ended (``STATUS``
bit 10 + N reads 0, see `Epochs`_).

Descriptor port
---------------

All signals are sampled on the rising edge of ``aclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``desc_valid``
     - in
     - 1
     - Descriptor offered
   * - ``desc_ready``
     - out
     - 1
     - Input register has room; driven by a register
   * - ``desc_id``
     - in
     - 8
     - AXI ID of the burst
   * - ``desc_beats``
     - in
     - 6
     - Beats in the burst minus one (0 to 63)
   * - ``desc_map``
     - in
     - 32
     - Bit k gives the channel of chunk k (0 or 1); bits at and above the
       chunk count are ignored
   * - ``desc_alloc_valid``
     - out
     - 1
     - One-cycle pulse for each accepted descriptor, in acceptance order
   * - ``desc_ctx``
     - out
     - ``CTX_W``
     - Context index given to the burst
   * - ``desc_slot0``, ``desc_slot1``
     - out
     - 6, 6
     - First slice slot of the burst's chunks on channel 0 and channel 1
   * - ``desc_epoch``
     - out
     - 2
     - Current epoch bit of channel 1 (bit 1) and channel 0 (bit 0)

A descriptor is accepted on an edge where ``desc_valid`` and
``desc_ready`` are both high. ``desc_valid`` may fall, and the offered
descriptor change, before it is accepted. ``desc_ready`` is low during
``aresetn`` and in the cycle after each acceptance, and it rises again
once the accepted descriptor has been allocated. A burst of B beats (B =
``desc_beats`` + 1) holds C = floor(``desc_beats`` / 2) + 1 chunks of two
beats each. Beat b is the lower half (32 bytes) of chunk b/2 when b is
even and its upper half when b is odd. Chunk k is returned on the channel
that bit k of ``desc_map`` gives. Let C0 and C1 be the numbers of chunks
on channel 0 and channel 1.

The block allocates the descriptor held in its input register when all of
the following hold: a context index is free, ring 0 has at least C0 free
slots, ring 1 has at least C1 free slots, allocation is not held by the
``CONTROL`` register, and no epoch change is pending (see `Epochs`_). It
then drives ``desc_alloc_valid`` high for one cycle with:

- ``desc_ctx``: a context index that no live burst holds. Which free index
  is given is the block's choice, and the testbench must not predict it.
- ``desc_slot0`` and ``desc_slot1``: the tail of each slot ring. Each ring
  counts 64 slots. After ``aresetn`` both tails are 0, and every allocation
  advances tail c by Cc, modulo 64. The values are therefore exact and
  predictable, and ``desc_slotc`` is driven even when Cc is 0.
- ``desc_epoch``: the epoch bits in force.

The allocation follows some cycles after these conditions hold. A freed
slot counts once the ring head has passed it, and the head passes one slot
per cycle.

A burst is live from its allocation until its last beat has been accepted
on the R channel. Allocations never overlap a slot or a context that a
live burst holds. An accepted descriptor waits in the input register as
long as it must, with ``desc_ready`` low. The splitter must issue no read
for a burst before its allocation has been seen, and must tag the j-th
chunk of the burst that goes to channel c (j counting from 0 over that
channel's chunks alone) with slot (``desc_slotc`` + j) mod 64, context
``desc_ctx``, chunk number k and epoch bit ``desc_epoch[c]``.

Channel return ports
--------------------

All signals of channel N are sampled on the rising edge of ``dfi_clkN``.
There is no ready signal, because slot space was reserved at allocation.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``chN_valid``
     - in
     - 1
     - One beat is delivered on this edge
   * - ``chN_data``
     - in
     - 256
     - The beat's 32 bytes, byte 0 in bits 7:0
   * - ``chN_ctx``
     - in
     - ``CTX_W``
     - Context index of the burst
   * - ``chN_chunk``
     - in
     - 5
     - Chunk number k within the burst
   * - ``chN_slot``
     - in
     - 6
     - Slice slot of the chunk
   * - ``chN_beat``
     - in
     - 1
     - 0 for the lower half of the chunk, 1 for the upper half
   * - ``chN_error``
     - in
     - 1
     - The beat leaves with RRESP SLVERR
   * - ``chN_epoch``
     - in
     - 1
     - Epoch bit that the read was tagged with
   * - ``chN_drained``
     - in
     - 1
     - High when neither the splitter nor controller N holds a read for
       channel N that has not been returned

Controller N may return its chunks in another order than the splitter
issued them to channel N, within a reorder window of 16 chunks. No chunk
is returned after more than 15 chunks that were issued to channel N after
it.

Controller N returns both beats of a chunk on consecutive dfi edges, lower
half first, each with the chunk's tag. A return whose ``chN_epoch``
differs from the block's epoch bit for channel N is dropped, and so is
every return on channel N while an epoch change of channel N is pending
(see `Epochs`_). A dropped return is not written, changes no burst, and
increments ``DROPPED0`` or ``DROPPED1``, except while ``aresetn`` holds the
counters cleared.
Any other return must belong to a live burst and to a chunk of it that
was mapped to channel N and has not been returned yet. When the burst's
beat count B is odd, the upper half of its last chunk is returned,
written and discarded. It is captured two ``aclk`` cycles after the lower
half, before the lower half can leave (at least six cycles), so the burst
is still live when its discarded half arrives.

Returns are ignored while channel N's ingress is in reset.

R channel
---------

All signals are on ``aclk`` and follow the AXI4 rules: while
``axi_rvalid`` is high and ``axi_rready`` is low, every R output holds its
value.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``axi_rvalid``
     - out
     - 1
     - Beat offered
   * - ``axi_rready``
     - in
     - 1
     - Beat accepted when high with ``axi_rvalid``
   * - ``axi_rdata``
     - out
     - 256
     - Beat data
   * - ``axi_rid``
     - out
     - 8
     - ``desc_id`` of the burst
   * - ``axi_rresp``
     - out
     - 2
     - 2'b00 OKAY, or 2'b10 SLVERR
   * - ``axi_rlast``
     - out
     - 1
     - High on beat B-1 of the burst

Beat b of a burst carries the ``chN_data`` that was returned with the
burst's context, chunk b/2 and half b mod 2. RRESP is SLVERR when that
return had ``chN_error`` set, or when the beat was marked by a channel
reset (see `Resets`_), and OKAY otherwise. Data of a beat marked by a
channel reset is not defined.

Ordering
~~~~~~~~

The block keeps sixteen order queues. A burst joins queue
``desc_id[3:0]`` at its allocation. Within one queue, bursts leave in
allocation order, which is acceptance order, and the beats of one burst
leave in order and are never interleaved with another burst of the same
queue. This is stricter than AXI requires for IDs that differ in their
upper four bits, and it is legal. Bursts of different queues may
interleave beat by beat, and the order between queues is free. The block
arbitrates among queues round-robin.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``axi_rready`` high, the block sends one beat per ``aclk`` cycle on
average when both controllers return at their full rate (one beat per dfi
cycle on each) within the reorder window, and every burst has an even
number of beats. This holds for any mix of IDs, from one ID with 2-beat
bursts to sixteen IDs with bursts of 2 to 64 beats. A cycle can pass
without a beat when out-of-order returns leave no beat deliverable, or
while a beat that arrived behind waiting beats of its queue waits for its
chunk; the beats held leave later. With returns in random order within the
window, the rate over a steady window of at least 4,000 cycles is at least
99.9%. The discarded upper half of an odd burst takes a dfi edge without
carrying a beat, so odd bursts lower the rate that the channels can supply.

The testbench measures the rate as 100 times the beats accepted over the
cycles with ``axi_rready`` high, in a steady window of at least 4,000
cycles, and prints it as ``FIGURE throughput_pct`` (four IDs),
``FIGURE single_id_throughput_pct`` and ``FIGURE sixteen_ids_throughput_pct``.

A wider reorder window fills the rings. A slot is freed only in ring
order, so a chunk returned late holds every slot given out after it, and
allocation then waits for ring room while the channels run dry. With a
window of 32 chunks, sixteen IDs reach about 90% of full rate.

The sixteen queues and the two channels follow the same timing. The same
descriptors and returns, moved to another queue, or with the channel of
every chunk swapped, leave on the same cycles.

Two latencies are fixed. Both hold with ``axi_rready`` held high, for
every beat that meets no contention. A beat that is offered after its limit
met contention if an earlier beat of its queue, or a beat of another queue
that became deliverable no later than it, was offered after that limit, or
if the R channel carried another beat in every cycle from the limit until
the offer. A beat is deliverable when it and every earlier beat of its
burst have arrived, and every earlier burst of its queue has arrived
completely.

- Bypass. A beat that is deliverable at the dfi edge that captures it is
  offered on the R channel (``axi_rvalid`` high with that beat) at most 6
  ``aclk`` cycles after that edge.
- Slice. When the arrival of a chunk (the capture edge e of its upper
  half) makes beats b, b+1 up to b+n of a burst deliverable at once, beat
  b+i is offered at most 10 + i ``aclk`` cycles after edge e.

In the slice rule i counts the beats of one burst.

Epochs
~~~~~~

Each channel has an epoch bit, given to the splitter as
``desc_epoch[N]``. It keeps returns from a read issued before a reset out
of the bursts allocated after it.

- While ``aresetn`` and ``dfi_rstN_n`` are both asserted, epoch bit N is
  cleared to 0.
- In the first cycle in which neither ``aresetn`` nor ``dfi_rstN_n`` is
  asserted after one of them was, epoch bit N is inverted, also when both
  are released together. After a power-up reset that asserts all resets
  together, both epoch bits therefore read 1 (``STATUS`` bits 9:8 = 3).
- From the assertion of either reset, an epoch change of channel N is
  pending. It ends at the first dfi edge, at least two dfi cycles after
  both resets have been released, at which ``chN_drained`` is high. No
  allocation is made while either channel has an epoch change pending.
  ``dfi_clkN`` must keep running until the change has ended, as
  `Clocks and resets`_ requires.

Allocation therefore waits until every read tagged with the old epoch has
either returned (and been dropped) or been discarded by the splitter, so
one epoch bit cannot be reused while an old read is still outstanding.
Every return that arrives while the change is pending is dropped, because
no burst has been allocated since the reset. This also covers two resets
in a row, after which an old read would carry the current epoch bit
again, and a return that arrives while ``aresetn`` is still asserted. For
a return within three cycles of the assertion of a reset, the order is
free: it is dropped, or written into a context that the reset then
discards.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``aresetn``
     - Every live burst is discarded. Contexts, rings (tails and heads to
       0), queues, the completion tracker and the output stage are
       cleared. ``desc_ready``, ``desc_alloc_valid`` and ``axi_rvalid``
       are low during the reset. Both epoch bits invert at its release,
       and allocation waits for both ``chN_drained`` inputs. Counters are
       cleared.
   * - ``dfi_rstN_n``
     - Channel N's ingress is cleared and ignores returns. Every chunk on
       channel N of a burst that is live when the reset is asserted, and
       whose upper half has not been captured, is marked as arrived in
       error. Each of its beats that has not left yet leaves with SLVERR
       and undefined data, so the affected bursts drain. Epoch bit N
       inverts at the release. Controller N must be reset with this reset.
   * - ``reg_rst_n``
     - ``CONTROL`` returns to its default. A register access in progress
       is abandoned. Traffic continues.

For a chunk with a half captured within four ``aclk`` cycles of the
assertion of ``dfi_rstN_n``, the order is free: each captured beat of it
leaves with its data and OKAY, or with SLVERR.

No port accepts a transfer while the logic behind it is in reset:
``desc_ready`` is low during ``aresetn``, returns are ignored during
``dfi_rstN_n``, and ``csr_ack`` does not rise during ``reg_rst_n``, nor for
an access to an ``aclk`` register while ``aresetn`` is asserted (the access
waits and completes after the release). In the first cycle after a reset
ends, every port works normally.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``csr_req``
     - in
     - 1
     - Request, held until ``csr_ack`` is high
   * - ``csr_write``
     - in
     - 1
     - 1 for a write
   * - ``csr_addr``
     - in
     - 6
     - Word address
   * - ``csr_wdata``
     - in
     - 32
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - Access complete
   * - ``csr_rdata``
     - out
     - 32
     - Read data, valid while ``csr_ack`` is high

The port is a four-phase handshake on ``reg_clk``. The requester raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and
holds them until ``csr_ack`` rises. It then lowers ``csr_req``, and the
block lowers ``csr_ack``. A new request may start once ``csr_ack`` is low.
An access takes a few ``aclk`` and ``reg_clk`` cycles, because most
registers are read in the ``aclk`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``IDENT``
     - RO
     - 0x524D02nn, 0x524D03nn in release 2.2
     - 0x524D, the version in bits 15:8, and ``OUTSTANDING`` - 1 in bits
       7:0. Releases 2.0 and 2.1 read 0x524D023F as built, and release
       2.2 reads 0x524D033F
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000001
     - Bit 0: bypass enable. Bit 1: allocation hold. Bit 2: counter
       freeze. Other bits read 0
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - Bits 7:0 live bursts; bits 9:8 epoch bits; bits 11:10 epoch change
       pending on channel 1 and channel 0; bit 12 counter freeze in force
       (release 2.2, see below). Other bits read 0, and so does bit 12 in
       releases 2.0 and 2.1
   * - 0x04
     - ``BEATS``
     - RO
     - 0
     - R beats accepted
   * - 0x05
     - ``BYPASS_BEATS``
     - RO
     - 0
     - Accepted beats that took the bypass
   * - 0x06
     - ``DROPPED0``
     - RO
     - 0
     - Channel 0 returns dropped for their epoch
   * - 0x07
     - ``DROPPED1``
     - RO
     - 0
     - Channel 1 returns dropped for their epoch
   * - 0x08
     - ``ERROR_BEATS``
     - RO
     - 0
     - Beats accepted with SLVERR
   * - 0x09
     - ``BURSTS``
     - RO
     - 0
     - Descriptors allocated

Writes to read-only registers and to unused addresses are ignored, and
reads of unused addresses return 0. Counters are 32 bits wide, wrap, and
are cleared by ``aresetn``. A counter read while it counts returns its
value at some ``aclk`` cycle between the rise of ``csr_req`` and the rise
of ``csr_ack``, so an event in that window may or may not be included.
``STATUS`` is read in the ``aclk`` domain in the same way.
``CONTROL`` lives in the ``reg_clk`` domain and reaches the ``aclk`` domain
through synchronisers. A change takes effect within four ``aclk`` cycles
after ``csr_ack`` rises, and a burst in progress is not affected.
Which beats take the bypass, and so count in ``BYPASS_BEATS``, is the
block's choice beyond the bypass limit. With bypass enable at 0 no beat
takes the bypass. Every beat is then read back from its slice, and the
bypass latency no longer applies. With allocation hold at 1 accepted
descriptors stay in the input register.

Counter freeze lets software read the six counters as one snapshot. While
bit 2 of ``CONTROL``, as seen in the ``aclk`` domain, is 1, none of
``BEATS``, ``BYPASS_BEATS``, ``DROPPED0``, ``DROPPED1``, ``ERROR_BEATS``
and ``BURSTS`` counts, and the events of that time are never counted.
Only ``aresetn`` still changes them (see the table below).
Traffic is not affected. The freeze begins and ends within four ``aclk``
cycles after ``csr_ack`` rises for the write that sets or clears the bit.
An event at the last ``aclk`` edge before that rise, or at one of the four
edges after it, may or may not be counted, because a dropped return reaches
its counter one cycle later than a beat. Reads of frozen
counters all return the values they held when the freeze began. Version
0x02 of ``IDENT`` tells software that the bit exists. Version 0x01 has no
freeze, and bit 2 of its ``CONTROL`` reads 0 and ignores writes, so
software must write 0 to bits 31:3 of ``CONTROL``, and to bit 2 unless it
wants a freeze. A driver for version 0x01 that writes ones into unused
bits freezes the counters of version 0x02.

In release 2.2 (version 0x03) bit 12 of ``STATUS`` shows the freeze that
stops the counters, that is, bit 2 of ``CONTROL`` after its synchroniser
into the ``aclk`` domain. It changes with the freeze, within four ``aclk``
cycles after ``csr_ack`` rises for the write. A ``STATUS`` read whose word
is taken at the last ``aclk`` edge before that rise or at one of the four
after it may show either value. Any later read shows the new value, so a
read that follows the write on the register port always does. Software can
read bit 12 to learn that the snapshot has begun or ended. In versions
0x01 and 0x02 bit 12 reads 0.

.. list-table::
   :header-rows: 1

   * - Event while frozen
     - Effect
   * - ``aresetn`` alone
     - The counters are cleared, and stay at 0 while the freeze lasts.
       ``CONTROL`` keeps bit 2, so the freeze goes on after the release,
       and ``STATUS`` bit 12 (release 2.2) still reads 1.
   * - ``reg_rst_n`` alone
     - ``CONTROL`` returns to 0x00000001 from the third ``reg_clk`` edge
       after ``reg_rst_n`` falls (see `Clocks and resets`_), and the freeze
       ends within four ``aclk`` cycles after that edge. An event at the
       last ``aclk`` edge before it or at one of the four after it may or
       may not be counted. The counters keep their values
       and count again from there. ``STATUS`` bit 12 (release 2.2) reads 0
       in the first access after the reset.
   * - ``dfi_rstN_n`` alone
     - No counter changes. The beats that leave with SLVERR and the
       returns that are dropped during the freeze are not counted.
       ``STATUS`` bit 12 (release 2.2) reads 1 during and after the reset.
   * - A counter at 0xFFFFFFFF
     - It holds that value. An event after the freeze ends wraps it to 0,
       as without the freeze.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``test_mode``
     - in
     - 1
     - Static. High in scan shift: every clock tree runs on ``scan_clk``
       and the reset synchronisers are bypassed
   * - ``scan_en``
     - in
     - 1
     - Selects the scan input of every scan flip-flop and opens every
       clock gate
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs; 0 in the RTL, which holds no chains

In functional mode ``test_mode`` and ``scan_en`` must be low. Change
either only while the functional clocks are stopped, and start functional
operation with all four resets asserted. The chain order is delivered with
the layout.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both channels deliver a beat that the same queue head needs in one
       cycle
     - Impossible for one beat, because each chunk has one channel. Two
       different beats are granted one at a time, in beat order.
   * - Two queue heads are deliverable in one cycle
     - One beat is sent per cycle. Round-robin order between queues.
   * - A context or slot is freed and needed again
     - A context is free once its last beat is accepted. A slot is free
       once every beat of its burst in it has been accepted, and the ring
       hands slots out again only in ring order, so a slow burst holds its
       ring range until it drains.
   * - Two bursts of the same queue
     - Acceptance order, never interleaved.
   * - A counter read while it counts
     - See `Register port`_. Either value is correct.
   * - An event at the last ``aclk`` edge before ``csr_ack`` rises for a
       write that sets or clears the freeze, or at one of the four after it
     - Counted or not. Every other event follows the value of the bit at
       its edge.
   * - A ``CONTROL`` write that changes several bits
     - Each bit takes effect on its own within four ``aclk`` cycles after
       ``csr_ack`` rises, in either order.
   * - A return for an old epoch
     - Dropped and counted.
   * - ``dfi_rstN_n`` while a chunk's halves are in flight
     - See `Resets`_. Order free within four cycles of the assertion.
   * - ``aresetn`` during traffic
     - Every burst is discarded. Returns tagged before it are dropped.
