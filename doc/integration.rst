Integration notes
=================

Kranj-RRM sits between the address splitter, the two channel controllers of
one pair of x16 LPDDR5X-8533 channels, and the fabric switch. Your SoC
carries one block for each channel pair. This page lists what the
surrounding logic must do so that the block's guarantees hold. The port
behaviour itself is given in the interface specification.

Address splitter
----------------

- Cut each AXI read burst into 64-byte chunks. A burst holds at most 64
  beats of 32 bytes (2 KB, 32 chunks) and starts on a 64-byte boundary, so
  chunk k holds beats 2k and 2k+1.
- Offer one descriptor per burst on ``desc_*``, with ``desc_beats`` set to
  the beat count minus one and bit k of ``desc_map`` naming the channel of
  chunk k.
- Issue no read of a burst before its allocation has returned on
  ``desc_alloc_valid``. Allocations return in acceptance order, so a simple
  FIFO of accepted bursts pairs them.
- Tag the j-th chunk that goes to channel c (counting that channel's chunks
  alone, from 0) with context ``desc_ctx``, chunk number k, slot
  (``desc_slotc`` + j) mod 64 and epoch bit ``desc_epoch[c]`` as returned
  with the allocation. Keep the tag with the read until it is issued.
- Report, through ``chN_drained``, whether any read for channel N is still
  held in the splitter or has been issued to controller N and not yet
  returned. The input is sampled on ``dfi_clkN``. Combine the splitter's own
  state and controller N's into one signal, registered on ``dfi_clkN``.

Channel controllers
-------------------

- Return both beats of a chunk on consecutive ``dfi_clkN`` edges, lower half
  first, each with the chunk's full tag and ``chN_valid`` high. The block
  has no ready signal, and a return always has space, because its slot was
  reserved at allocation.
- Return the upper half of the last chunk of an odd-length burst too. It is
  written and discarded.
- Set ``chN_error`` on a beat that must leave with SLVERR.
- Reset controller N with ``dfi_rstN_n``. The block marks every chunk that
  channel N still owes as arrived in error when this reset is asserted, so
  a controller that kept old reads after such a reset would return data for
  chunks that have already left.

Resets
------

The four resets may be asserted in any combination, and each one alone has
a defined effect (see the interface specification, section Resets). Hold
each reset for at least four cycles of its clock with the clock running,
because every reset is synchronised on both edges. Assert ``aresetn`` and
both ``dfi_rstN_n`` together at power-up, so that both epoch bits start
at 0.

After any reset of ``aclk`` or of channel N, the block makes no allocation
until ``chN_drained`` is high. A splitter that discards its pending reads
on ``aresetn`` should therefore drive ``chN_drained`` from the controllers'
state alone while it is in reset.

Clocks
------

``dfi_clk0`` and ``dfi_clk1`` must be ``aclk`` divided by two from the same
PLL, with rising edges aligned to every second ``aclk`` rising edge at the
block's ports. Every path between these clocks is timed. ``reg_clk`` is
asynchronous. In scan shift, drive ``test_mode`` and ``scan_en`` high and
clock the chains from ``scan_clk``, and every tree in the block runs from it.

Physical
--------

The block is hardened flat. Channel ports are on the west edge (channel 0
in the southern half, channel 1 in the northern half), the R channel on the
east edge, descriptors and the register port on the north edge, and
``aclk``, ``aresetn`` and the scan ports on the south edge. Signals route on
M1 to M7. M8 and M9 carry the power mesh, and the supply pins are the M9
straps.
