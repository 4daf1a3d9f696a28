Run 27: clock gates in the trees and the shift-mode input cuts
==============================================================

The gated RTL of release 2.0 holds 243 clock gates (``ICGx4`` in the
RTL), all on ``aclk``, and 10,861 of the 12,911 flops sit behind them in
clusters of 12 to 64. Run through the flow of release 1.1 unchanged, the
tree builder hung the gates two to six buffers below the ``aclk`` mux and
never balanced the clusters behind them against the ungated flops. The
placer had spread the flops of one gate over up to 60 um, since nothing
held them together, and every gate kept its ``ICGx4``, which drove up to
54 fF with an output transition of up to 181 ps at SS. The gated flops'
late arrivals spread from 287.3 to 330.5 ps at SS in functional mode. The
repair after the trees added 3,422 hold buffers, 2,825 of them on port
paths and 468 on scan hops.

The run judged these changes at placement and after the trees:

- Global placement weights every gated clock net by 16. In a trial at
  1, 8, 16 and 32 the median half perimeter of these nets fell from 32.7
  to 18.9, 14.9 and 11.8 um, and the ideal-clock setup slack after
  placement went negative at 32, so 16 was kept.
- Each gate moves to the centroid of its flops before detailed
  placement, and is sized to its load before the tree.
- The tree builder stops at the gate clock pins. A gate whose flops
  come late moves up the tree, and one whose flops come early is padded
  at its clock pin, to within 8 ps of the ungated registers' mean.
- The shift constraints cut the paths from the functional inputs to the
  D pins of scan flops, and the flow holds ``scan_en`` at 1 on the scan
  flops' SE pins alone, so that the gated flops stay timed in shift
  mode.

.. code-block:: text

   cts: clock gates by size: ICGx1 16, ICGx2 4, ICGx3 71, ICGx4 93, ICGx5 59
   cts: heaviest gate load 28.7 fF on u_desc_ingest.g_ring\[0\].u_freed_gate.u_cell
   cts: aclk gates balanced to 282.8 ps, 0 moves up, 118 pads, gated means -12.9 to 7.4 ps off
   check_constraints: channel 0: 278 scan flop D pins cut, 0 other ends kept, 0 ends timed
   check_constraints: resets: 1017 scan flop D pins cut, 6 other ends kept, 6 ends timed
   check_constraints: scan inputs: 12899 of 12899 timed for hold
   check_constraints: gate enables: 243 of 243 timed for setup
   cts_repair: shift_FF  10861 of 10861 gated flops timed, gating setup  9498.9 ps  hold    73.2 ps

The constraint check counts the cut per group of inputs: 278 D pins from
each channel, 80 from the descriptor inputs, 42 from the register port,
310 from ``axi_rready`` and 1,017 from the resets. The six first stages
of the reset synchronisers stay timed, and every SI pin and gate enable
keeps its setup and hold checks.

.. list-table::
   :header-rows: 1

   * - After the trees and their repair
     - Unchanged flow
     - Run 27
   * - Setup slack, ideal clocks after placement (``aclk``)
     - 23.2 ps
     - 30.1 ps
   * - Gated flops, late arrival at SS, functional
     - 287.3 to 330.5 ps
     - 283.0 to 313.9 ps
   * - Gated flops, late arrival at SS, shift
     - not measured
     - 307.2 to 338.1 ps
   * - ``aclk`` spread, midway arrivals at SS
     - 128.8 ps at the gate pins (flops not reported)
     - 25.7 ps at the flops
   * - Hold buffers
     - 3,422 (2.77%)
     - 247 (0.21%)
   * - of which on port paths
     - 2,825
     - 59
   * - of which on scan hops
     - 468
     - 86
   * - Setup slack at SS, functional
     - 35.2 ps
     - 15.1 ps
   * - Hold slack, worst scene
     - 3.8 ps (FF)
     - 5.3 ps (FF)
   * - Gating checks at SS, functional
     - not reported
     - 36.1 ps setup, 152.1 ps hold

The setup slack after repair is the repair's aim of 15 ps. The 118 pads
stand in front of gates that the builder hung a level too high.

Not checked: the gate loads were read with ideal clocks, whose wires the
estimate leaves out, so they are the flops' pin loads alone. Read with
propagated clocks on the same layout, the gate outputs reached 80 ps at
TT, over sign-off's 60 ps limit at the clock pins (run 28). Nothing was
routed in this run, and the checks at TT and FF came with run 28.
