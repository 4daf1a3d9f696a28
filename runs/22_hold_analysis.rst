Run 22: hold analysis of run 21
===============================

The hold buffers of the run 21 layout were sorted by what they serve and
timed as routed and with their delay taken away, on the routed database and
its extraction, at SS, TT and FF in both modes. The script is
``scripts/hold_analysis.tcl``, as for the analysis of run 13, and nothing in
the layout was changed. It ran twice on two threads, each time in under
7 minutes and 3.9 GB: once with its defaults and once with
``HOLD_SHIFT_TARGET=401.8``, which lengthens the scan clock branches back to
the shift-mode insertion of run 13. Both runs gave the same classes and
counts.

.. code-block:: text

   2573 hold buffers, 206.7 um2, 2.19% of 9445.2 um2 of standard cells
   730 groups of hold buffers
   port      channel 0 input                   276    1127    91.8   0.97   1032      5.8    719.1  shift FF 1127
   port      channel 1 input                   275    1168    92.3   0.98    948     14.2    720.4  shift FF 1168
   scan      chain 4, aclk                      45      45     3.6   0.04     40     13.6    691.0  both FF 45
   channel_0_input    shift_FF    179.6   162.8   195.8   212.8   16.2  16.8/  7.8  16.9/  7.2   15.7    8.3    8.0   -50.6
   554 hand-off inputs, same-edge hold check: worst func_SS 47.9, func_TT 22.4, func_FF 5.2; 0 under the margin, about 0 buffers

The port class, 2,473 buffers, is still set by shift mode at FF. There an
input budget starts at the early clock of an ``aclk`` reference pin and ends
at the late clock of the capturing register, with no common-path credit.
On the worst channel 0 input the gap is 50.0 ps at FF. The derates make
18.7 ps of it (23.7 ps in run 13, whose insertion was 100 ps longer), the
early and late searches differ by another 15.0 ps without derates, and the
capture register sits 16.2 ps after the reference (8.4 ps in run 13). That
offset comes from the late leaves of ``dfi_clk0``, whose registers spread
over 21 ps at FF against 5 ps on ``dfi_clk1``. The pads in front of the
muxes match only the mean of each tree at its crossing registers. In
functional mode the channel inputs keep at least 15.8 ps before buffering.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 21
   * - Shift-mode ``aclk`` mean at SS
     - 401.8 ps
     - 301.9 ps
   * - Hold buffers
     - 4,137 (4.11%)
     - 2,573 (2.19%)
   * - Port class
     - 3,080
     - 2,473
   * - Scan class
     - 923
     - 87
   * - Crossings
     - 98
     - 13
   * - Macro pins
     - 29
     - 0
   * - Needed (estimate)
     - 2,317
     - 2,221
   * - Held beyond the need (estimate)
     - about 1,820
     - about 350
   * - Delay of one port hold buffer at FF
     - about 15 ps
     - 13.2 ps
   * - Worst channel input before buffering, shift FF
     - −47.7 ps (channel 1)
     - −50.6 ps (channel 0)

The run 13 column comes from the same script on the run 13 layout. The
repair of missed ends alone took about 1,470 buffers off, the drop in what
the layout holds beyond its need. The shorter insertion took about 540 off.
The same layout was timed with the scan clock branches lengthened by
derates:

.. list-table::
   :header-rows: 1

   * - Shift-mode ``aclk`` mean at SS
     - Channel groups need
     - All groups need
   * - 301.9 ps (as routed)
     - 1,982
     - 2,221
   * - 350.0 ps
     - 2,246
     - 2,494
   * - 401.8 ps (run 13)
     - 2,495
     - 2,758

At the run 13 insertion this layout would need about 440 buffers more than
run 13 did. A hold buffer gives 13.2 ps at FF against about 15 ps there,
and the channel 0 offset has doubled.

The phase-enabled hand-off saves no buffers, since with its hold check put
back on the same edge the worst of the 554 inputs still meets the margin,
with 5.2 ps at FF against 10.4 ps in run 13. The early write clocks save about
30 buffers (1.5 ps without the lead on ``u_slice0.u_bank0`` at FF), and one
tree per scan chain about 900 (588 hops between trees, worst −35.4 ps). All
but four port buffers are RVT already, so the RVT swap found one channel
port buffer to change and saved nothing. The closest setup slack through a
hold buffer is 25.2 ps at SS, on the descriptor groups through logic, which
equals the worst setup slack of the layout. The closest hold path through
hold buffers is a channel 0 input at 5.8 ps in shift mode at FF, 0.8 ps
above the margin.

Not checked: the needed counts and every saving above are estimates,
because the wires of the buffer groups and the cells resized by the repair
stay in the timing. The run 13 insertion was modelled by derates on the
four scan clock branches (the ``aclk`` branch scaled by 3.47), which leave
slews unchanged, and the write clock move by a derate on the buffer beside
each macro. The order of scan flops by place alone was emulated without its
linked units, its hops were timed without wire parasitics, and the hops it
makes within a tree were not timed. The share of the root muxes in the
spread was measured but no fix was modelled. No layout was built, no
sign-off result is used here, and the missing common-path credit at a
reference pin was not cross-checked outside the flow's timer this time.
