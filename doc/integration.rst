Integration notes
=================

Kranj-RRM sits between the address splitter, the two channel controllers of
one pair of x16 LPDDR5X-8533 channels, and the fabric switch. Your SoC
carries one block for each channel pair. This page lists what the
surrounding logic and the SoC must do so that the block's guarantees hold,
and what you receive to place it. The port behaviour itself is given in
the document Kranj-RRM interface.

The committed sources build release 2.5, a new layout in the outline and
pins of release 2.4. Release 2.4 is an ECO on release 2.3, which is an ECO
on release 2.2, itself an ECO on the base layout of release 2.1. Section
`Release 2.5`_ gives how it differs from release 2.4 for you, and the
sections after it go back release by release. The other layout figures on this page come from run
21, the final layout of release 1.0, unless a figure names another run.
Commit ``c3db75d`` still builds that layout.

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
- Drive ``chN_drained`` as described under `Resets and chN_drained`_.

Channel controllers
-------------------

- Return both beats of a chunk on consecutive ``dfi_clkN`` edges, lower half
  first, each with the chunk's full tag and ``chN_valid`` high. The block
  has no ready signal, and a return always has space, because its slot was
  reserved at allocation.
- Keep to a reorder window of 16 chunks. No chunk may be returned after
  more than 15 chunks that were issued to channel N after it.
- Return the upper half of the last chunk of an odd-length burst too. It is
  written and discarded.
- Set ``chN_error`` on a beat that must leave with SLVERR.
- Reset controller N with ``dfi_rstN_n``. The block marks every chunk that
  channel N still owes as arrived in error when this reset is asserted, so
  a controller that kept old reads after such a reset would return data for
  chunks that have already left.

Resets and chN_drained
----------------------

The four resets may be asserted in any combination, and each one alone has
a defined effect (Kranj-RRM interface, section Resets). Both the assertion
and the release of each reset pass a two-flop synchroniser, so hold every
reset for at least four cycles of the slowest clock that samples it, with
that clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronised on
     - Hold for at least
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
   * - ``dfi_rst0_n``, ``dfi_rst1_n``
     - ``dfi_clkN`` and ``aclk``
     - 4 ``dfi_clkN`` cycles
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles

Assert ``aresetn`` and both ``dfi_rstN_n`` together at power-up, so that
both epoch bits start from a known value. They then read 1 (Kranj-RRM
interface, section Epochs). Each reset input is timed only into the first
stage of its synchroniser, within one period of that stage's clock and
without a hold check.

``chN_drained`` must be high exactly when neither the splitter nor
controller N holds a read for channel N that has not been returned. A read
counts as outstanding until the upper half of its chunk has returned.
Combine the splitter's own state and controller N's into one signal,
registered on ``dfi_clkN``, because the block samples it on that clock.

The block looks at ``chN_drained`` only after a reset. After any reset of
``aclk`` or of channel N, it makes no allocation until it has seen
``chN_drained`` high at a dfi edge at least two dfi cycles after both
resets were released. A splitter that discards its pending reads on
``aresetn`` should therefore drive ``chN_drained`` from the controllers'
state alone while it is in reset. Returns of channel N that arrive before
that edge are dropped and counted in ``DROPPED0`` or ``DROPPED1``
(Kranj-RRM interface, section Epochs).

Keep ``dfi_clkN`` running from the assertion of ``aresetn`` or
``dfi_rstN_n`` until the epoch change of channel N has ended (``STATUS``
bit 10 + N reads 0). The block samples ``chN_drained`` on dfi edges
alone. While the clock is held its sample still dates from before the
reset, and a return of an old read could be taken for a new burst.

Clocks
------

``dfi_clk0`` and ``dfi_clk1`` must be ``aclk`` divided by two from the same
PLL, with rising edges aligned to every second ``aclk`` rising edge at the
block's ports. Every path between these three clocks is timed, and the
block's timing takes the edges as aligned at the ports. Its only margin for
an offset between them is the clock uncertainty in the table below, which
also stands for jitter. ``reg_clk`` is asynchronous and meets ``aclk`` only
in two-flop synchronisers.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Setup and hold uncertainty
     - Pin
   * - ``aclk``
     - 937 ps
     - 28 ps, 8 ps
     - South, M5, x = 134.076 um
   * - ``dfi_clk0``
     - 1874 ps
     - 56 ps, 8 ps
     - West, M4, y = 43.308 um
   * - ``dfi_clk1``
     - 1874 ps
     - 56 ps, 8 ps
     - West, M4, y = 82.764 um
   * - ``reg_clk``
     - 10 ns
     - 10 ps, 8 ps
     - North, M7, x = 180.048 um
   * - ``scan_clk``
     - 10 ns, shift only
     - 10 ps, 8 ps
     - South, M5, x = 136.620 um

You may hold ``dfi_clkN`` low for any number of ``aclk`` cycles while no
return of channel N is in flight, and only after a dfi edge with
``chN_valid`` low. A return is in flight from the dfi edge that launches
its lower half until the edge that captures its upper half. Reads may be
outstanding, and be issued, while the clock is held. Its rising edges must
still fall on ``aclk`` rising edges. The block follows the new phase
(Kranj-RRM interface, section Clocks and resets). Do not hold the clock
during an epoch change of channel N (see `Resets and chN_drained`_).

Each clock port drives a buffer at its pin and then the root mux of its
tree, which selects ``scan_clk`` in shift mode. The DFI and ``reg_clk``
trees are padded until their crossing registers see the same mean arrival
as ``aclk``'s, so the edges that meet at the ports also meet at the
registers. In run 21 the crossing registers of each tree met ``aclk``'s
within 7.4 ps in functional mode (limit 20 ps) and within 6.2 ps in shift
mode, at every corner.

Insertion delay
~~~~~~~~~~~~~~~

Balance your own trees against the insertion delays below. Each figure is
the latest arrival at a register or macro clock pin of the tree, counted
from the clock's port (from ``scan_clk`` in shift mode), on the extracted
wires and without derates. They were measured with the project's clock
check on run 21's final database, one session per mode and corner, and
every check passed. Sign-off judged the clocks of the same layout in run
23 and passed them; its own figures are means over each tree's registers
(the latest 300.4 ps, ``scan_clk`` in shift mode at SS), so the latest
arrivals below, from the project's clock check, are the ones to balance
against.

.. list-table:: Insertion delay (run 21), in ps
   :header-rows: 1

   * - Tree
     - Clock pins
     - ``func`` SS
     - ``func`` TT
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` TT
     - ``shift`` FF
   * - ``aclk``
     - 12,245
     - 289.1
     - 217.1
     - 177.5
     - 327.3
     - 243.7
     - 197.7
   * - ``dfi_clk0``
     - 285
     - 295.4
     - 222.5
     - 180.7
     - 331.3
     - 250.3
     - 204.2
   * - ``dfi_clk1``
     - 285
     - 287.5
     - 210.7
     - 167.1
     - 319.8
     - 237.3
     - 190.7
   * - ``reg_clk``
     - 110
     - 276.6
     - 202.7
     - 159.7
     - 320.2
     - 236.3
     - 188.3

The skew is the spread of the same arrivals over each tree. It is the same
in both modes within 0.1 ps, because the trees below the root muxes are
shared. The DFI figures include the four slice write clocks of each tree,
which lead the capture registers by design so that the macros' input hold
is met (Kranj-RRM plan, section Clock trees).

.. list-table:: Skew within each tree (run 21), in ps
   :header-rows: 1

   * - Tree
     - SS
     - TT
     - FF
   * - ``aclk``
     - 20.0
     - 21.8
     - 23.2
   * - ``dfi_clk0``
     - 39.9
     - 37.8
     - 36.6
   * - ``dfi_clk1``
     - 34.9
     - 27.9
     - 24.2
   * - ``reg_clk``
     - 1.6
     - 1.4
     - 1.2

The limits are 350 ps of insertion delay and 80 ps of skew. The worst
insertion delay, 331.3 ps on ``dfi_clk0`` in shift mode at SS, meets the
limit, which run 13 missed with 424.7 ps.

Port budgets
------------

Every budget below is the share of the cycle that lies outside the block.
It counts from the mean clock arrival at the block's registers, so the
block's insertion delay cancels at the ports. The block assumes that a
``BUFx2_ASAP7_75t_L`` drives each input, the clocks included, and that each
output sees 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, setup
     - Outside, hold
   * - Channel inputs ``chN_*``
     - ``dfi_clkN``
     - 845 ps
     - 60 ps
   * - ``axi_rready``
     - ``aclk``
     - 515 ps
     - 0 ps
   * - R outputs
     - ``aclk``
     - 375 ps
     - -30 ps
   * - Descriptor inputs and outputs
     - ``aclk``
     - 470 ps
     - 0 ps
   * - Register port
     - ``reg_clk``
     - 4 ns
     - 0 ps
   * - ``scan_out`` in ``func``
     - The tree of the chain
     - 470 ps
     - 0 ps
   * - Scan ports and held functional ports in ``shift``
     - ``scan_clk``
     - 4 ns
     - 0 ps

Test mode and scan chains
-------------------------

The block has two modes. In ``func`` mode hold ``test_mode``, ``scan_en``,
``scan_clk`` and every ``scan_in`` bit low. In ``shift`` mode drive
``test_mode`` and ``scan_en`` high, hold the functional clocks low, and
shift from ``scan_clk`` at up to 100 MHz. Since release 2.0 the functional
inputs, the resets included, may change while you shift: ``scan_en``
selects the scan input of every scan flop and opens every clock gate, so
nothing they bring is captured, and the shift constraints no longer time
them into the data pins of scan flops. Change ``test_mode`` and ``scan_en`` only while
the functional clocks are stopped, and start functional operation with all
four resets asserted. ``test_mode`` is static. It switches every root mux to ``scan_clk`` and
bypasses the reset synchronisers, so each reset port then acts directly and
its synchroniser flops stay off the chains. No other test mode is
constrained. The RTL's assertions ``a_handoff_phase`` and
``a_read_after_write`` judge the dfi clock against ``aclk``, and
``a_ready_head`` judges the order queues' state. All three are off while
``scan_en`` is high. In a simulation of capture cycles, with
``test_mode`` high and ``scan_en`` low, turn them off as well, since every
tree then runs on ``scan_clk`` and the flops hold shifted values.

The 16 chains are stitched by location after global placement, and no
chain leaves its clock tree. Each chain starts at ``scan_in[n]`` and ends at
``scan_out[n]``.

.. list-table:: Scan chains (run 21, traced in the final netlist)
   :header-rows: 1

   * - Chains
     - Tree
     - Flops each
     - Bit at ``scan_out``
   * - 0 to 3, 5 to 7, 9 to 11
     - ``aclk``
     - 941
     - Inverted
   * - 4, 8, 12
     - ``aclk``
     - 940
     - As shifted in
   * - 13
     - ``dfi_clk0``
     - 279
     - Inverted
   * - 14
     - ``dfi_clk1``
     - 279
     - Inverted
   * - 15
     - ``reg_clk``
     - 108
     - As shifted in

The chains hold 12,896 flops, so a full load takes 941 shift cycles. Every
scan flop is an ``SDFHx1``, whose only output inverts, so a flop holds either
the bit shifted in or its complement, depending on its place in the chain.
``scan_chains.txt`` in the hand-off gives the polarity of every flop (see
`Hand-off views`_). The table is taken from that file. The hand-off of
run 21 traced every chain in the final netlist, and the trace agreed with
the listing written when the chains were stitched.

Physical
--------

The block is hardened flat on a die of 182.574 um by 123.120 um with its
origin at 0 0. The core is 178.254 um by 118.800 um, and the ring of
2.16 um around it carries the pins. Signals route on M1 to M7. M8 and M9
carry the power mesh, and the supply pins are the M9 straps.

Pins
~~~~

The DEF of run 21 holds 1,012 pins, which are 1,010 signal pins on the die
edge and the two supply pins. Every signal pin has one shape. On the west and east
edges the shapes are 0.084 by 0.024 um on M4 and 0.070 by 0.032 um on M6,
and on the north and south edges 0.024 by 0.084 um on M5 and 0.032 by
0.070 um on M7. The layers alternate from pin to pin.

.. list-table:: Signal pins by side (run 21)
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layers
     - Span along the edge
   * - West
     - ``ch0_*``, ``dfi_clk0``, ``dfi_rst0_n`` (south half) and ``ch1_*``,
       ``dfi_clk1``, ``dfi_rst1_n`` (north half)
     - 560
     - 280 on M4, 280 on M6
     - y = 22.188 to 61.520 um (channel 0), 61.644 to 100.880 um
       (channel 1)
   * - East
     - ``axi_r*``
     - 269
     - 135 on M4, 134 on M6
     - y = 2.364 to 120.732 um
   * - North
     - ``desc_*``, ``csr_*``, ``reg_clk``, ``reg_rst_n``
     - 144
     - 73 on M5, 71 on M7
     - x = 133.788 to 180.300 um
   * - South
     - ``aclk``, ``aresetn``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 37
     - 19 on M5, 18 on M7
     - x = 134.076 to 179.772 um

The north and south pins lie east of the slice macro rows. On the east
edge ``axi_rdata`` runs from y = 2.364 um up to y = 115.024 um, followed by
``axi_rid``, ``axi_rlast``, ``axi_rready``, ``axi_rresp`` and
``axi_rvalid``.

Supply
~~~~~~

``VDD`` and ``VSS`` are vertical M9 straps 1.6 um wide, which run from
y = 2.151 um to y = 120.969 um. They alternate every 5.4 um, so each net
repeats every 10.8 um.

.. list-table:: Supply pins (run 21)
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres
   * - ``VDD``
     - 16
     - 1.6 um
     - 10.8 um
     - x = 10.26 to 172.26 um
   * - ``VSS``
     - 17
     - 1.6 um
     - 10.8 um
     - x = 4.86 to 177.66 um

The block's own mesh also runs on M8, under the straps. Connect your
supply to the M9 straps from above, and keep your M8 wires off the block.

Static drop
~~~~~~~~~~~

The limit is 3% static drop per rail at TT, with 2.5 mW on each slice
macro and 1.5 mW on the context macro (Kranj-RRM plan, section Power and
layers). Sign-off measures the block's own drop with ideal supplies at its
M9 pin shapes, so the drop of your grid down to the straps adds to it. The
block assumes that your grid takes no more than the rest of the 3% of each
rail, counted from your supply down to the M9 straps.

.. list-table:: Static drop per rail at TT (run 21 sign-off)
   :header-rows: 1

   * - Rail
     - Block, M9 straps to cells
     - Left for your grid
   * - ``VDD``
     - 1.10% (7.7 mV)
     - 1.90% (13.3 mV)
   * - ``VSS``
     - 1.00% (7.03 mV)
     - 2.00% (13.97 mV)

The same sign-off puts the block's power at 49.3 mW in the workload test,
in ``func`` mode at TT.

Hand-off views
--------------

You receive the block as the views in the table below, all written from one
routed database. ``make handoff`` writes them into ``build/rrm/handoff``,
and ``make check-views`` reads each one back with the tool that will use it.
The views of run 21 were written from its final database, and ``make
check-views`` passed on them. The abstract and the GDS match the final DEF
in size and in every pin shape, and every figure in this section comes from
these views and their checks against run 21's sign-off report.

Each timing view is written in a timing session of its own corner. With
several corners loaded, a view takes the slow corner's clock-to-output at the
fast corner and hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and conditions
   * - Layout
     - ``rrm.gds``
     - The merged GDS of the routed block. The SRAM cells
       ``sram_128x64_2clk`` and ``sram_128x64_1clk`` are empty black
       boxes, which you fill with the memory's own layout.
   * - Abstract
     - ``rrm.lef``
     - The outline, the signal pins and the supply straps of the section
       `Physical`_. M1 to M8 are obstructed over the whole block.
   * - Timing model
     - ``rrm_SS.lib``, ``rrm_TT.lib``, ``rrm_FF.lib``
     - Functional mode only, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C). Written from the functional constraints without
       their ``set_driving_cell`` line, with the 5% derates and the
       block's extracted wires at that corner.
   * - Netlist
     - ``rrm.v``
     - The routed gate netlist, without fill, tap and decap cells.
   * - Parasitics
     - ``rrm_SS.spef``, ``rrm_TT.spef``, ``rrm_FF.spef``
     - Extracted by the router with the platform's rules. ASAP7 has one set
       of extraction rules, so the three files hold the same wires.
   * - Constraints
     - ``rrm_func_SS.sdc`` and the other five of the two modes and three
       corners
     - The constraints of ``func`` and ``shift`` standing alone. Every
       value is a number and no script is sourced.
   * - Scan chains
     - ``scan_chains.txt``
     - The 16 chains traced in the final netlist, in shift order.

Constraints
~~~~~~~~~~~

The block's own constraints count every port budget from the mean clock
arrival at the block's registers, through a reference pin that is chosen in
the timing session. The hand-off constraints write each such budget as a
number from the clock edge at the block's clock port, which is the budget
plus the clock's arrival at the reference register at that corner. An input's setup
budget takes the late arrival and its hold budget the early one, and an
output the other way round. The comment above each group names the register
and its arrivals, so you can follow every number. Because the arrivals differ
between corners, each corner has its own file, and the numbers hold at that
corner alone.

The exceptions near the end of each file name pins inside the block (the
reset synchronisers, the hand-off registers and the register-port
synchronisers). Leave them out when you time the block through its timing
model, which has no such pins.

A number from the clock port cannot keep the clock reconvergence credit that
the reference pin earns between the launching register and the reference
register. The hand-off constraints therefore leave the R outputs and the
descriptor outputs with less slack than sign-off gives them. The inputs are
unchanged.

.. list-table:: Output slack with the hand-off constraints less that with the block's own (run 21)
   :header-rows: 1

   * - Corner
     - R outputs, setup and hold
     - Descriptor outputs, setup and hold
   * - SS
     - -30.8 to -25.0 ps
     - -30.8 to -25.0 ps
   * - TT
     - -35.2 to -17.9 ps
     - -17.9 ps
   * - FF
     - -21.8 to -13.9 ps
     - -17.1 to -13.9 ps

In run 21 no output sets the worst slack of either mode, so every worst
slack was the same with both sets of constraints, within 0.1 ps. The
outputs come closest in hold at FF, where ``axi_rdata[216]`` falls from
25.6 ps to 11.6 ps, against 5.2 ps for the worst hold slack of the same
netlist.

The reference registers are chosen in the hand-off session on the hand-off
SPEF, and sign-off chooses its own on its own extraction, so the two can
differ. The checks of run 21 do not compare them.

Timing model
~~~~~~~~~~~~

Time the model with the drivers, loads and 5% derates of the hand-off
constraints. The model was written without a driving cell on its clock
ports, so that the driver you give is counted once. Its setup and hold arcs
already hold the block's derates, and its clock-to-output arcs take yours.
Without derates at the top, the outputs' setup slack comes out too high.

The model leaves out the following.

- Exceptions with ``-to`` or ``-through``. The reset inputs therefore get
  plain setup and hold arcs in place of the one-period bound and the cut
  hold check of the block's constraints, which is tighter than the block.
- The scan shift mode. Time shift with the netlist and ``rrm_shift_*.sdc``.
- ``axi_rresp[0]``, which is constant and has no arc.
- Crosstalk, which the block's own timing does not count either.

``make check-views`` times the netlist with its SPEF and the model in the
same hand-off constraints at every corner, and compares the setup and hold
slack of each compared port. A difference above 5 ps fails the check. The
table gives the range of the model's slack less the netlist's over the ports
of each group.

.. list-table:: Timing model against the block (run 21), in ps
   :header-rows: 1

   * - Ports
     - Count
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - Channel inputs
     - 556
     - -1.5 to 0.0
     - -0.1 to +1.9
     - -2.0 to 0.0
     - 0.0 to +2.2
     - -1.7 to 0.0
     - 0.0 to +2.1
   * - ``axi_rready``
     - 1
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - R outputs
     - 268
     - -0.8 to -0.4
     - -0.2 to +0.1
     - -0.7 to -0.2
     - -0.4 to 0.0
     - -0.4 to -0.2
     - -0.2 to 0.0
   * - Descriptor inputs
     - 47
     - -0.5 to -0.1
     - 0.0 to +0.4
     - -0.5 to -0.1
     - 0.0 to +0.4
     - -0.5 to -0.1
     - 0.0 to +0.4
   * - Descriptor outputs
     - 22
     - -0.7 to -0.3
     - -0.1 to +0.1
     - -0.5 to -0.2
     - -0.2 to 0.0
     - -0.4 to -0.2
     - -0.2 to 0.0

The largest differences in run 21 were at ``ch0_drained``, ``ch1_drained``
and ``ch0_valid``, the only channel inputs with a large input load (12.1,
9.9 and 8.8 fF in the SS model, against about 1 fF for the others). There
the model was up to 2.0 ps pessimistic in setup and up to 2.2 ps optimistic
in hold. ``axi_rresp[0]`` is counted with the R outputs but has no arc, so
it is not compared.

Netlist and SPEF
~~~~~~~~~~~~~~~~

The same check times the netlist with its SPEF and the block's own
constraints, and holds the worst slack of each mode within 2% of the period
of the mode's first clock of the sign-off figures (18.7 ps in ``func``, 200
ps in ``shift``). Each difference is taken before rounding.

.. list-table:: Worst slack of the netlist and SPEF against sign-off (run 21), in ps
   :header-rows: 1

   * - Corner
     - Check
     - Sign-off
     - Netlist and SPEF
     - Difference
   * - SS
     - ``func`` setup
     - 32.8
     - 25.5
     - -7.3
   * - SS
     - ``func`` hold
     - 15.0
     - 17.4
     - +2.4
   * - SS
     - ``shift`` setup
     - 5141.8
     - 5123.4
     - -18.4
   * - SS
     - ``shift`` hold
     - 15.0
     - 17.4
     - +2.4
   * - TT
     - ``func`` setup
     - 158.0
     - 152.4
     - -5.6
   * - TT
     - ``func`` hold
     - 11.2
     - 13.1
     - +1.9
   * - TT
     - ``shift`` setup
     - 5421.5
     - 5408.1
     - -13.3
   * - TT
     - ``shift`` hold
     - 11.2
     - 10.9
     - -0.3
   * - FF
     - ``func`` setup
     - 207.4
     - 205.1
     - -2.3
   * - FF
     - ``func`` hold
     - 4.2
     - 5.2
     - +1.1
   * - FF
     - ``shift`` setup
     - 5571.0
     - 5564.0
     - -7.0
   * - FF
     - ``shift`` hold
     - 4.2
     - 5.2
     - +1.1

The hand-off SPEF of run 21 holds 92.5 pF over all nets, about 9% more
than the 84.5 pF of sign-off's own extraction, so setup slack comes out 2 to
18 ps lower. Sign-off's figures are the ones the block is judged by.

Scan chain file
~~~~~~~~~~~~~~~

``scan_chains.txt`` lists each chain with its tree, its length, its scan
input and output, and its flops from ``scan_in`` to ``scan_out``. Each flop
carries the polarity of the bit it holds against the bit shifted in. The
chains are traced in the final netlist through the hold buffers that repair
added, and the trace must agree with the order the chains were stitched in.

Checks
~~~~~~

``make check-views`` checks the views as follows.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Held to
   * - ``rrm.lef``
     - The router
     - Size, origin, every pin shape and layer of the final DEF, the
       supply pins against the DEF's M9 straps, and M1 to M8 obstructed
   * - ``rrm.gds``
     - KLayout
     - Die outline and extent, every pin shape and its label against the
       final DEF
   * - ``rrm.v`` and ``rrm_*.spef``
     - The timer
     - Every net with a load annotated, and the worst slack of each mode
       against the sign-off report of the same DEF, at SS, TT and FF
   * - ``rrm_*.lib`` and ``rrm_func_*.sdc``
     - The timer
     - The setup and hold slack of every channel input, ``axi_rready``,
       R output and descriptor port against the netlist, at SS, TT and FF

The sign-off report is taken from ``SIGNOFF_REPORT``, by default
``build/signoff/full/report.json``, and the check fails if that report was
made from another DEF. ``make check-views-bad`` moves the setup arc of
``axi_rready`` 40 ps later in a copy of ``rrm_SS.lib`` with
``tests/cases/views_shifted_arc.awk``, and the comparison must fail there.
On run 21's views it ended as follows::

    check_views: MISS model at SS: axi_rready setup -40.0 ps
    check_views: FAIL the timing model differs from the block at 1 port checks by more than 5.0 ps

Release 2.5
-----------

Release 2.5 has the ports, pins, pin order, outline, clocks, modes, scan
chains, constraints and register map of release 2.4, and ``IDENT`` still
reads 0x524D033F. It is a new layout of changed RTL, so for you the
differences are these:

- The first beat of a burst that waits in its queue's list behind short
  bursts now meets the bypass limit of the interface description, with
  contention as defined there, with the channels in phase or on
  alternate ``aclk`` edges. With three 1-beat bursts and a 2-beat burst in
  one queue, the 2-beat burst's first beat is offered 6 cycles after its
  capture, or right behind the last short burst when that one leaves at
  the limit. Release 2.4 offered it 7 or 9 cycles after its capture with
  idle R cycles before it.
- A beat that is handed off while an earlier beat of its queue stays the
  head through both match cycles still waits for its chunk. That earlier
  beat then leaves after the later beat's limit, which the interface
  counts as contention.
- Every cell is placed again and the clock trees are built again. All
  1,000 spare cells stand unused in their 40 islands, as in release 2.1.
  Take the timing model, netlist, SPEF, SDC, LEF, GDS and scan chain file
  of release 2.5 together (``make load-handoff``). The scan chains keep
  their count and ports, but their order follows the new placement.
- The timing model keeps its arcs. The changes against release 2.4 are
  listed in ``build/rrm_load/model_changes_*.txt`` after ``make
  load-model-changes`` (run 45).

Release 2.4
-----------

Release 2.4 has the ports, pins, outline, clocks, modes, scan chains,
constraints and register map of release 2.3, and ``IDENT`` still reads
0x524D033F. For you the differences are these:

- A beat that is deliverable at its capture and is found written to its
  slice by its queue's second match stays ready for a slice read until it
  is granted, however many cycles it loses to other queues. It never
  waits for its chunk to complete while the R channel idles, and it meets
  the bypass limit of the interface description, with contention as
  defined there, also when the two channels capture on alternate
  ``aclk`` edges after a dfi clock was held for an odd number of cycles.
  In release 2.3 such a beat, always the lower half of a chunk, waited
  for its chunk and could leave 9 cycles after its capture with an idle R
  cycle before it. Two beats handed off in the same cycle still leave on
  consecutive cycles when nothing else competes, and ``BYPASS_BEATS``
  still counts only beats that took the bypass.
- A beat that is handed off while an earlier beat of its queue stays the
  head through both match cycles still waits for its chunk. That earlier
  beat then leaves after the later beat's limit, which the interface
  counts as contention.
- The bypass limit is still missed, with no contention, by the first beat
  of a burst that is fetched from its queue's list while the three
  entries ahead of it drain, which only a queue of short bursts does. With
  three 1-beat bursts and a 2-beat burst in one queue, the 2-beat burst's
  first beat, captured after the other three, is offered 9 cycles after
  its capture instead of 6. The slice limit held in the cases found.
- The layout is release 2.3's with 80 gates added beside the queues'
  ``ready_q`` and ``lost_q`` flops and 103 cells swapped to SLVT. No spare
  cell is used, so the 992 spares of release 2.3 are left. Take the timing
  model, netlist, SPEF, SDC and scan chain file of release 2.4 together
  (``make ready-handoff``); the chains and the SDC are those of release
  2.3.
- In the timing model no arc moves by more than 2.9 ps at SS,
  2.8 ps at TT or 3.1 ps at FF against release 2.3, and the
  minimum period of ``aclk`` grows by 0.6 ps at SS (run 43).

Release 2.3
-----------

Release 2.3 has the ports, pins, outline, clocks, modes, scan chains and
register map of release 2.2, and ``IDENT`` still reads 0x524D033F. For you
the differences are these:

- Two beats that the channels hand off in the same cycle now leave on
  consecutive cycles when both are deliverable: the first from the bypass,
  the second from its slice one cycle later. This holds whether they
  belong to one burst or to two queues. In release 2.2 the second waited
  for its chunk to complete and left up to 9 cycles after its capture.
  ``BYPASS_BEATS`` counts only beats that took the bypass.
- The functional SDC has no hold exception on the hand-off registers, and
  the block meets their same-edge hold at every corner. Time the hand-off
  paths with the netlist and SPEF of release 2.3 and its own SDC.
- The layout is release 2.2's with 100 cells added beside the queues and
  hand-off registers, 96 cells swapped to SLVT and two spare flops wired
  in: ``spare_15_SDFHx1_2`` and ``spare_16_SDFHx1_2``, on ungated ``aclk``
  leaves. After release 2.3, 992 spares are left: 118 of the 120 spare
  flops and every spare gate outside ``spare_30`` and ``spare_32``. Take
  the timing model, netlist, SPEF, SDC and scan chain file of release 2.3
  together (``make bypass-handoff``); the chains are those of release 2.1.
- In the timing model the clock-to-output of ``axi_rdata[113]`` grows by
  up to 6.4 ps at SS, and no other arc moves by more than 3.9 ps at SS, TT
  or FF; the minimum period of ``aclk`` grows by 2.7 ps at SS (run 41).

Release 2.2
-----------

Release 2.2 has the ports, pins, outline and clocks of release 2.1, and
its timing except at the register port. It changes the register map alone
(interface description, section on ``STATUS`` and ``IDENT``):

- ``IDENT`` reads 0x524D033F, version 0x03. Software that finds version
  0x03 may read ``STATUS`` bit 12; in versions 0x01 and 0x02 that bit
  reads 0.
- ``STATUS`` bit 12 reads the counter freeze as the ``aclk`` domain
  applies it, that is ``CONTROL`` bit 2 after its synchroniser. After a
  write of ``CONTROL`` it shows the new value in any ``STATUS`` read that
  follows the write on the register port, so software can read it to
  learn that a snapshot has begun or ended. ``aresetn`` and the channel
  resets leave it at the freeze; ``reg_rst_n`` clears it with ``CONTROL``.
- The layout is release 2.1's with six spare gates rewired: ``NOR3x1``,
  ``NOR2x1`` and ``INVx1`` in ``spare_30`` and in ``spare_32``. Take the
  timing model, netlist, SPEF and scan chain file of release 2.2
  together (``make eco-handoff``); the chains are those of release 2.1.
- In the timing model only the register port moves. The new term of
  ``IDENT`` bit 8 reaches ``csr_rdata[8]`` through the spare ``NOR2x1`` and
  ``INVx1`` of ``spare_32``, 13 um from its cone, so the setup of
  ``csr_addr[5:0]`` and ``csr_req`` to ``reg_clk`` grows by up to 137.8,
  86.3 and 59.1 ps at SS, TT and FF (a rising ``csr_addr[0]``, by nearly
  the same at every point of its table), their hold requirement falls by
  up to 10.3 ps, and the minimum period of ``reg_clk`` grows from 671.3 to
  757.6 ps at SS. With the hand-off constraints the worst path from
  ``csr_addr[0]`` arrives 93.9 ps later at SS and keeps 5,486.6 ps of
  slack in the 10 ns period. No other arc moves by more than 2.4 ps
  (run 39).

Release 2.1
-----------

Release 2.1 has the function, ports, pins, outline, clocks, modes and
register map of release 2.0 (``IDENT`` 0x524D023F) on a new layout with
spare cells:

- 40 islands of 25 cells, ``spare_00`` to ``spare_39``, stand on a grid of
  about 19.8 um over the core (the plan, section Spare cells, gives their
  centres); every standard cell is within 14.0 um of one. Each island has
  3 scan flip-flops, 17 gates, 2 buffers, a delay cell and a tie-high and
  tie-low cell, 1,000 cells and 135.3 um2 in all (1.33% of the standard
  cells). After release 2.2, 994 spares are left: every island is whole
  but ``spare_30`` and ``spare_32``, which each lack one ``NOR3x1``, one
  ``NOR2x1`` and one ``INVx1``. All 120 spare flops are free.
- The spare flops are clocked on ungated leaves: 108 on ``aclk``, four each
  on ``dfi_clk0`` (``spare_03``, ``spare_12``), ``dfi_clk1`` (``spare_21``,
  ``spare_30``) and ``reg_clk`` (``spare_31``, ``spare_32``). They sit in
  the scan chains of their tree: chains 0 to 12 hold 949 or 950 flops, 13
  and 14 hold 283 and 15 holds 113. ``scan_chains.txt`` in the hand-off
  gives the order, spare flops included.
- Power of the standard cells at TT: 15.254 mW on the workload and 5.620
  mW at idle; the spares leak 1.14 uW at TT (run 38).
- Take the timing model, netlist, SPEF and scan chain file of release 2.1
  together. The model keeps its 3,868 arcs; ``make model-changes`` lists
  each arc's change against release 2.0 at every corner (run 38).

Release 2.0
-----------

Release 2.0 has the function, ports, pins, outline, clocks and register
map of release 1.1 (``IDENT`` stays 0x524D023F), on a new layout with 243
clock gates inside the block. For you the differences are these:

- The gates are all on ``aclk`` and sit at the leaves of its tree. No gated
  clock leaves the block, and the timing model times every register behind
  a gate as it did before.
- ``scan_en`` also opens every clock gate. Hold it low in functional mode,
  as before.
- In shift mode the functional inputs, the resets included, may change
  while you shift (section `Test mode and scan chains`_). Change
  ``test_mode`` and ``scan_en`` only while the functional clocks are
  stopped, and start functional operation with all four resets asserted.
- The scan chains keep their number, trees and ends. Chains 0 to 11 hold
  941 flops, chain 12 holds 940, chains 13 and 14 hold 279 and chain 15
  holds 109. ``scan_chains.txt`` in the hand-off gives the order and
  polarity of every flop.
- Take the timing model, netlist, SPEF and scan chain file of release 2.0
  together. The model has the same 3,868 arcs as release 1.1's. Nearly every arc moved with the new layout. At the table point where each arc changed most, the clock-to-output of ``csr_rdata`` grew by up to 303.9 ps at SS against its 4 ns budget, that of ``axi_rdata`` by up to 215.6 ps at the largest load, and the setup of ``dfi_rst1_n`` fell by 219.2 ps. The block meets its port budgets at every corner.
  ``make model-changes`` lists every arc at each corner (run 32).
- Power of the standard cells at TT, with the macro estimates left out:
  14.733 mW on the workload (27.612 mW in release 1.1) and 5.134 mW at idle
  (22.989 mW), both at TT (runs 25 and 32).

- ``make check-views`` read every view of release 2.0 back on the layout
  of run 32 (run 33) and passed at SS, TT and FF. The timing model's slack
  stays within 0.8 ps of the netlist's at every compared port. As in
  release 1.0 (section `Constraints`_), the hand-off constraints cost the
  outputs slack against the block's own, and now more:

  .. list-table:: Output slack with the hand-off constraints less that with the block's own (run 33)
     :header-rows: 1

     * - Corner
       - R outputs, setup and hold
       - Descriptor outputs, setup and hold
     * - SS
       - -44.2 to -24.7 ps
       - -35.2 to -24.7 ps
     * - TT
       - -38.8 to -17.8 ps
       - -21.8 to -17.8 ps
     * - FF
       - -17.1 to -13.9 ps
       - -17.1 to -13.9 ps

  The worst functional setup slack at SS is then 35.2 ps, against 51.2 ps
  in sign-off, and the worst hold slack is unchanged.

The figures elsewhere on this page come from the layouts of releases 1.0
and 1.1 where they name runs 21 to 24. The plan gives release 2.0's clock
trees (section Clock trees) and the run records its figures.

Release 1.1
-----------

Release 1.1 adds the counter freeze, bit 2 of ``CONTROL``, as an ECO on the
routed layout of release 1.0 (the plan, section Counter freeze ECO). Ports,
pins, outline and the placement of every release 1.0 cell are unchanged.
For you the differences are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``IDENT``
     - 0x524D013F
     - 0x524D023F
   * - ``CONTROL`` bit 2
     - Reads 0, writes ignored
     - Counter freeze, RW, reset 0
   * - ``csr_wdata[2]``
     - Not read
     - Written into ``CONTROL`` bit 2
   * - Scan chain 11 (``aclk``)
     - 941 flops
     - 943 flops, the two synchroniser stages of bit 2 after
       ``u_csr.u_control_sync.stage2[1]``
   * - Scan chain 15 (``reg_clk``)
     - 108 flops
     - 109 flops, ``u_csr.control[2]`` after ``u_csr.control[1]``
   * - Hand-off views
     - ``build/rrm/handoff``
     - ``build/rrm_eco/handoff`` (``make eco-handoff``), written from the
       ECO layout in the same way

Write 0 to bits 31:3 of ``CONTROL``, and to bit 2 unless you want the
counters frozen. A driver written for ``IDENT`` version 0x01 that sets
unused bits freezes the counters of version 0x02, so read ``IDENT`` first.
Take the timing model, netlist, SPEF and scan chain file of release 1.1
together. Its timing model adds the setup and hold arcs of
``csr_wdata[2]``, and no arc is removed. Of the other 3,864 arcs, 114
moved by more than 0.5 ps at SS: the setup of ``csr_addr``, ``csr_write``
and ``csr_req``, which feed the new read-word logic, by up to 20.7 ps,
the minimum period of ``reg_clk`` by 17.0 ps, and the clock-to-output of
a few ``axi_rdata`` bits by up to 12.7 ps where wires were routed again
(run 24; ``make eco-model-changes`` lists every arc at each corner). The
block still meets the port budgets of its constraints at every corner.

Known weaknesses
----------------

- Full rate with sixteen IDs holds only for a reorder window of 16 chunks.
  A slot is freed only in ring order, so a chunk returned late holds every
  slot given out after it, and allocation then waits for ring room while
  the channels run dry. The table gives the bench's ``sixteen_ids`` run
  with seed 1 on the RTL that run 21 is built from (Verification, section
  Results).

  .. list-table::
     :header-rows: 1

     * - Reorder window
       - Throughput
     * - 16 chunks
       - 100.00%
     * - 24 chunks
       - 99.67%
     * - 32 chunks
       - 89.60%
     * - 64 chunks
       - 72.80%

- Odd bursts lower the rate that the channels can supply. The discarded
  upper half of the last chunk takes a dfi edge without carrying a beat.
  The throughput runs leave odd bursts out, so no figure is given for them.
- The SRAM views are the project's own estimates, derived from the kit's
  single-port memory (SRAM macro views). Every timing, area, power and drop
  figure of the block rests on them and is an estimate too. The estimated
  input hold at FF is 34.7 ps where a real memory may need 50 ps, so keep a
  margin at the macro pins when you replace the views.
- The timing model leaves out the shift mode and every exception with
  ``-to`` or ``-through`` (see `Timing model`_). Time shift mode, and the
  reset, hand-off and register-port paths, with the netlist and SPEF.
- The block's own hold slack at FF is 5.0 ps in release 2.0 (sign-off of
  run 32) and was 4.2 ps in release 1.0, on scan hops between queue
  registers inside the ``aclk`` tree, in both modes (sign-off of run 23).
  The flow repairs hold to a margin of 5 ps only. A top that times the
  block flat, with the netlist and SPEF, may read internal hold a few
  picoseconds lower than the block's own sign-off, so check those paths
  there before taping out.
- The hand-off constraints cost the R and descriptor outputs up to 44.2 ps
  of slack against the block's own constraints in release 2.0 (run 33,
  section `Release 2.0`_) and up to 35.2 ps in release 1.0 (run 21, see
  `Constraints`_).
- A dfi reset of one dfi cycle is outside the specification. The bench
  uses such pulses only to reach single loader stages and checks them
  against the outcome of a legal reset (Verification, section Known gaps).
  Hold every reset for the cycles given under `Resets and chN_drained`_.
- The layout holds no spare cells, in release 1.0, 1.1 or 2.0. A fix after
  tape-out therefore needs new base layers, not only new metal masks.
