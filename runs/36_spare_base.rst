Run 36: the base layout of release 2.1, with spare-cell islands
===============================================================

The flow of release 2.0 ran with the spare stage of commit ``e5e4f6a``
(``flow/spares.tcl`` after the placer in the global placement stage), from
synthesis to GDS in ``build/rrm``, on eight threads. The RTL is release
2.0's, and synthesis gave the same netlist. A clean checkout of
``a801989`` rebuilt the same layout byte for byte in an earlier record run
of that layout:

.. code-block:: text

   46ec79ca90cf26c62b74e75df165b0fe858482778ccad8a54175d73e2505dbe7  build/rrm/6_final.def

Final layout
------------

The sections after this one describe the first layout of release 2.1,
with two spare flops an island. Review cases S7 and S8 (design review, section
Releases 2.1 and 2.2) asked for three flops of each tree within reach of two
islands, and ``902a96a`` gives each island three spare flops: every flop
takes the majority tree, ``aclk``, and each smaller tree takes the second
and third flops of the two free islands nearest its flops' centroid. The
output nets of the spare flops are kept on M2 to M5. The final layout,
built again in the record run (run 38):

.. code-block:: text

   spares: 40 islands on a 20 x 20 um grid
   spares: spare flops by tree: aclk 108, dfi_clk0 4, dfi_clk1 4, reg_clk 4
   spares: 1000 cells, 135.3 um2
   scan_stitch: chain 13 on dfi_clk0, 283 flops, 4 of them spare
   scan_stitch: chain 14 on dfi_clk1, 283 flops, 4 of them spare
   scan_stitch: chain 15 on reg_clk, 113 flops, 4 of them spare
   detail_route: 0 markers from the router
   final: func_SS   setup     57.2 ps  hold     12.6 ps
   final: func_FF   setup    199.2 ps  hold      5.2 ps
   final: shift_SS  setup   5459.6 ps  hold     12.6 ps
   final: shift_FF  setup   5734.9 ps  hold      5.2 ps
   final: 497 hold buffers, 40.0 um2, 0.39% of 10155.5 um2 of standard cells
   final: 66015 cells, 10155.5 um2, LVT 4913, SLVT 1553 (2.4%), RVT 59549
   check_spares: PASS reach: every standard cell within 14.0 um of an island, limit 20 um
   check_spares: largest distance from an island to its nearest neighbour 19.9 um
   check_spares: PASS spare area 135.3 um2, 1.33% of 10155.5 um2 of standard cells, within 1.0 to 2.0%
   check_spares: spare leakage 1.14 uW of 29.61 uW for all cells at TT, spare power 30.22 uW with no activity set

The 13 ``aclk`` chains hold 949 or 950 flops. ``dfi_clk0`` has its spare
flops in ``spare_03`` and ``spare_12``, ``dfi_clk1`` in ``spare_21`` and
``spare_30``, ``reg_clk`` in ``spare_31`` and ``spare_32``. Run 38 gives
the sign-off of this layout and its comparison with release 2.0.

First layout
------------

Spare stage
-----------

The stage put 40 islands of 24 cells on the grid of the plan (section
Spare cells) and wired them:

.. code-block:: text

   spares: 40 islands on a 20 x 20 um grid
   spares: spare flops by tree: aclk 76, dfi_clk0 2, dfi_clk1 2
   spares: 960 cells, 120.7 um2
   scan_stitch: chain 3 on aclk, 947 flops, 8 of them spare
   scan_stitch: chain 13 on dfi_clk0, 281 flops, 2 of them spare

A first try voted each island's tree by the majority of the flops within
20 um, and every island came out ``aclk``: even in the west band the
hand-off registers outnumber the capture registers of their channel (641
against 170 around a western island of that first grid). The second
flop now takes the other tree where it holds at least 15% of the flops
around, which gives one ``dfi_clk0`` or ``dfi_clk1`` flop to each of the
four western islands of the band.

The first grid had 8 columns and 5 rows, because the column count was
taken from an integer division. With the division in floating point the
grid has the planned 9 by 6 steps.

Flow
----

Repair, the trees and routing met their targets as in release 2.0.
Global routing left 11 gcell edges over the reduced capacity, each with
free tracks, and the router left no marker. The final report:

.. code-block:: text

   final: func_SS   setup     52.9 ps  hold     16.5 ps
   final: func_FF   setup    196.9 ps  hold      5.2 ps
   final: shift_SS  setup   5451.7 ps  hold     16.5 ps
   final: shift_FF  setup   5723.8 ps  hold      5.2 ps
   final: func_SS   10851 of 10861 gated flops timed, gating setup    93.3 ps  hold   152.5 ps
   final: 321 hold buffers, 25.9 um2, 0.26% of 10105.7 um2 of standard cells
   final: 65567 cells, 10105.7 um2, LVT 5213, SLVT 1660 (2.5%), RVT 58694

Checks
------

The project's checks ran on the layout and each passed:

.. code-block:: text

   check_spares: PASS reach: every standard cell within 14.0 um of an island, limit 20 um
   check_spares: largest distance from an island to its nearest neighbour 19.9 um
   check_spares: PASS spare area 120.7 um2, 1.19% of 10105.7 um2 of standard cells, within 1.0 to 2.0%
   check_spares: spare leakage 1.04 uW of 29.76 uW for all cells at TT, spare power 20.36 uW with no activity set
   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.26% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.5% of 65567 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift

The first spare check on the routed layout failed 45 spare flops whose
QN reaches a hold buffer: repair after the trees had buffered their scan
hops, as it does other hops. The check now follows buffers on a scan hop
to the next scan input (``e4e5b4e``). The clock check holds each spare
flop to an ungated leaf, and refused a copy of the layout with
``spare_05_SDFHx1_0`` moved behind the gate of counter 0. The spare check
refused its own bad input, a globally placed layout with one spare gate
removed and another wired into the logic, and passed a third wired gate
that the list of used spares named. ``make ci-flow`` passed with the spare
check in it, the placed netlist was proved equal to the RTL (``make
equiv``), and the early sign-off on the placed DEF gave ``SIGNOFF PARTIAL
rrm: 5 passed``.

The clock trees, from the clock check (late arrivals, in ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest, func SS / TT / FF
     - Latest, shift SS / TT / FF
     - Skew, func SS
   * - ``aclk``
     - 299.6 / 221.9 / 179.5
     - 323.5 / 238.1 / 191.7
     - 19.2
   * - ``dfi_clk0``
     - 293.8 / 216.4 / 172.5
     - 320.7 / 237.3 / 190.3
     - 43.6
   * - ``dfi_clk1``
     - 294.0 / 214.7 / 169.5
     - 315.8 / 234.2 / 188.5
     - 32.2
   * - ``reg_clk``
     - 292.3 / 217.1 / 174.0
     - 313.9 / 235.0 / 190.8
     - 1.6

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow and own checks)
     - Release 2.0 (run 32)
     - Release 2.1 (this run)
   * - Placed cells
     - 64,571
     - 65,567
   * - Standard-cell area
     - 9,979 um2
     - 10,106 um2 (spares 120.7 um2)
   * - Setup at SS, hold at FF (flow)
     - 51.2 ps, 5.0 ps (sign-off)
     - 52.9 ps, 5.2 ps
   * - Hold buffers
     - 287, 0.23%
     - 321, 0.26%
   * - of which scan hops
     - 109
     - 171
   * - Latest arrival, func and shift at SS
     - 307.7 ps, 331.6 ps
     - 299.6 ps, 323.5 ps
   * - Largest skew at SS
     - 43.5 ps
     - 43.6 ps
   * - SLVT share
     - 2.0%
     - 2.5%

The 34 extra hold buffers are the spare flops' scan hops, 62 more in that
class against fewer crossing and port buffers. The sign-off of this layout
is run 38.
