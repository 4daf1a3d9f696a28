SRAM macro views
================

The block contains nine 128-word by 64-bit memories, each with one write
port and one read port. The channel slices use ``sram_128x64_2clk``, whose
ports have their own clocks (``wclk``, ``rclk``). The context store uses
``sram_128x64_1clk``, whose ports share ``clk``. The PDK has only a
single-port memory of this size (``fakeram7_128x64``), so the abstract,
timing and behavioural views of both cells are derived from it. Every
figure that rests on these views is an estimate, and so is every area,
timing or power result that uses them.

You regenerate the views from the repository root with
``python3 views/gen_sram_views.py --out views``. The output is
deterministic and replaces exactly the committed files.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``wclk`` (``clk``)
     - 1
     - in
     - Write clock, rising edge
   * - ``wen``
     - 1
     - in
     - Write enable
   * - ``waddr``
     - 7
     - in
     - Write address
   * - ``wdata``
     - 64
     - in
     - Write data
   * - ``rclk`` (``clk``)
     - 1
     - in
     - Read clock, rising edge
   * - ``ren``
     - 1
     - in
     - Read enable
   * - ``raddr``
     - 7
     - in
     - Read address
   * - ``rdata``
     - 64
     - out
     - Read data, one cycle after the read edge
   * - ``VDD``, ``VSS``
     - 1
     - power
     - Supply, in the abstract only

On a rising write-clock edge with ``wen`` asserted, ``wdata`` is stored
at ``waddr``. On a rising read-clock edge with ``ren`` asserted,
``rdata`` takes the word at ``raddr``. While ``ren`` is low, ``rdata``
holds. In ``sram_128x64_1clk`` a read and a write of the same word on one
edge return the old word. In ``sram_128x64_2clk`` a read of a word at the
instant of its write is undefined, and the design must avoid it. The
model returns the old word in that case, so no X reaches a design that
avoids it.

Outline
-------

Each two-port cell is given 1.4 times the single-port area for its second
port. Both cells have the same outline. All 146 signal pins sit on the
bottom edge, so the width follows from the pin row. The height then
follows from the area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Single-port outline
     - 16.720 x 21.600 um, 361.15 um2
     - ``fakeram7_128x64`` abstract
   * - Two-port target
     - 505.61 um2
     - 1.4 x 361.15
   * - Pin row
     - 28.032 um
     - 146 pins x 0.192 um
   * - Width
     - 28.512 um
     - Next multiple of 0.864 um (33 x), 528 sites and 594 M5 tracks
   * - Height
     - 17.820 um
     - 505.61 / 28.512 = 17.73 um, rounded up to 66 rows of 0.270 um
   * - Area
     - 508.08 um2
     - 1.407 times the single-port cell

The width grid of 0.864 um is the least common multiple of the site width
(0.054 um) and two M5 pitches (0.096 um). The outline therefore spans whole
sites, and its centre lies on an M5 track, where the shared ``clk`` goes. A
mirrored instance keeps every pin on a track, because the width is a whole
number of tracks.

Pins and layers
---------------

The signal pins are M5 rectangles 0.024 um wide and 0.200 um deep on the
bottom edge, centred on M5 tracks and spaced every fourth track
(0.192 um). The write port fills the west half and the read port the east
half, and bit indices rise away from the centre. ``VDD`` and ``VSS`` are
horizontal M4 stripes, 0.096 um wide, repeating every 0.768 um for each
net, starting above the pin band so that no supply via can land on a
signal pin.

M1 to M4 are obstructed over the whole outline, because the memory's own
wiring is assumed to stay on those layers. M5 and above are left open, so
that the router can run M5 to M7 over the nine macros instead of around
them. The only M5 obstruction is a band 0.296 um deep along the pin edge,
which keeps other nets out of the pin row so that each pin can be reached
along its own track or by a via from M6.

Place every instance with its x origin on the M5 track grid of the
platform (x = 0.012 + 0.048 n um). Off that grid the router still connects
the pins, but warns that no track passes through their centres.

Timing
------

The TT figures are those of ``fakeram7_128x64``, converted to ps and fF.
Each port takes the single-port figures, and the shared ``clk`` carries the
clock load of both ports. Every time at SS and FF is the TT figure
multiplied by the ratio of the clock-to-``QN`` delay of the kit's
``DFFHQNx1_ASAP7_75t_SRAM`` register (40 ps input transition, 5.76 fF load)
at that corner to its TT delay. Capacitances and limits are the same at
every corner. The Liberty views contain no power data, because the macro
power is added by the IR-drop analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - TT
     - SS
     - FF
   * - Corner
     - 0.70 V, 25 C
     - 0.63 V, 100 C
     - 0.77 V, 0 C
   * - Register delay (ps)
     - 106.4
     - 161.7
     - 73.9
   * - Scaling factor
     - 1
     - 1.519
     - 0.695
   * - Clock to ``rdata`` (ps)
     - 218
     - 331.2
     - 151.5
   * - Setup of every input (ps)
     - 50
     - 76.0
     - 34.7
   * - Hold of every input (ps)
     - 50
     - 76.0
     - 34.7
   * - Minimum clock period (ps)
     - 157
     - 238.5
     - 109.1
   * - Clock pin capacitance (fF)
     - 25 a clock, 50 for a shared ``clk``
     - same
     - same
   * - Input pin capacitance (fF)
     - 5
     - same
     - same

Note these limits of the estimate:

- Hold at FF is scaled like every other figure, which gives 34.7 ps. A
  real cell may need the TT figure of 50 ps there, so keep a margin at the
  macro pins.
- The kit's memory view uses 20 % and 80 % slew thresholds, and the
  standard cells 10 % and 90 %. The timer does not convert between them.
- The kit memory's Liberty area (344 um2) disagrees with its abstract
  (361 um2). The abstract's figure is used.
