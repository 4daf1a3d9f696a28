Run 31: the first whole sign-off of release 2.0
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``259d7fd``, the gated RTL with the flow of run 29, and beside it ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``8b5e7dc``,
which differs in documents alone. Both rebuilt the same layout:

.. code-block:: text

   c2226c2e769ad3d2d299aaa97dcb722c1c38e6d18756611f5891247ab36011fb  build/rrm/6_final.def
   7b27184ff1d5c36e51778954b325936e5a4cbf410fc4fac55f22bba64720b7ef  build/rrm/6_final.v

The flow took 11 minutes from synthesis to GDS and the sign-off 81. Both
runs passed 27 checks, among them slack in both modes at SS, TT and FF,
clocks, constraints and exceptions, electrical limits, power, the drop,
DRC, LVS, equivalence, gate-level simulation and crossings:

.. code-block:: text

   ERROR goals        7 of 8 items passed, 0 s
           error power_mw_-_macro_power_mw: this run measured no figure power_mw - macro_power_mw; ...
   SIGNOFF FAIL rrm (not signed off): 27 passed; failed: goals; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL rrm (not signed off): 27 passed; failed: mutants, goals, record; not applicable: frozen, antenna, levels, faults

The workload goal named its formula as the figure, where sign-off takes a
figure name and the formula as its value, so it measured nothing. The
formula's figure was met all the same: the standard cells drew 36.537 less
21.791, that is 14.746 mW, against the goal of 22.089 mW. The mutant miss
is the listed one of run 26, which a release run does not allow. The
release run's record check compared with the figures of release 1.0, since
the record run wrote those of release 2.0 in its own checkout only.

The project's own checks passed but one, and every bad input was refused:

.. code-block:: text

   check_clocks: shift SS: tree aclk has 12247 sinks behind 443 cells, late arrival 303.5 to 356.1 ps
   check_clocks: shift SS: MISS insertion delay of aclk: 356.1 ps, limit 350 ps
   check_hold_buffers: PASS, hold buffers take 0.24% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.5% of 64548 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.137 mW at idle, limit 11.494 mW
   equiv-rtl: passed, the RTL equals release 1.1 register by register
   equiv-rtl-bad: FAILED, the proof gave no difference

Three faults followed from the run:

- The RTL with packed arrays (``3c2fab3``) renamed the gated registers, so
  the tree builder made another tree from the layout of run 29, and the
  latest ``aclk`` flop in shift mode at SS came at 356.1 ps. Run 30 splits
  the clock buffers under several late gates, which brought it to 331.6
  ps.
- The goal takes the name ``standard_cell_power_mw`` and the formula as its
  value (``c6c2559``).
- The bad input of the equivalence with release 1.1 was refused, but with
  no answer instead of a difference: release 1.1 names the bits of its
  arrays ``ARRAY[i][j]`` and release 2.0 ``ARRAY[i*W+j]``, so 4,004
  registers were paired by behaviour alone, and a cut enable left 2,803 of
  them unpaired. The golden netlist now takes the packed names, and the bad
  input fails at the 64 bits of ``free_q`` (``a179e18``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (run 24)
     - Run 31
   * - Setup slack at SS, both modes
     - 32.2 ps
     - 69.4 ps
   * - Hold slack, worst scene (FF, both modes)
     - 4.2 ps
     - 3.9 ps
   * - Standard-cell power on the workload (TT)
     - 27.612 mW
     - 14.746 mW
   * - Standard-cell power at idle (TT, own check)
     - 22.989 mW
     - 5.137 mW
   * - Hold buffers
     - 2,575, 2.19%
     - 292, 0.24%
   * - Placed cells
     - 60,431
     - 64,557
   * - Standard-cell area
     - 9,448 um2
     - 9,990 um2
   * - Static drop, worst rail
     - 1.10%
     - 0.88%
   * - Latest mean clock arrival (sign-off) and clock skew
     - 300.4 ps, 31.2 ps
     - 301.6 ps, 41.4 ps

The run also wrote the hand-off views of this layout, which needed the
chain listing to follow the gates (``flow/handoff_chains.tcl``), and
compared its timing model with release 1.1's. Run 32 is the record run of
the flow with those fixes.
