Run 32: the record run of release 2.0
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``c6c2559``, with an empty build folder. It is the flow of run 30 (split
leaf buffers under late gates), the goal of standard-cell power under the
key that sign-off reads, and the hand-off chain listing that follows the
gates. The flow took 11 minutes and rebuilt the layout of run 30 byte for
byte:

.. code-block:: text

   40d85960747201b087f997a362e4bef5bea2214d0e97d44a7850bafa3ed48ec8  build/rrm/6_final.def
   8488ce504bfb40010f00abfb15b2223398493feaaf470a4388052e8427cebf72  build/rrm/6_final.v

The sign-off took 73 minutes:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4401 s
   SIGNOFF OPEN rrm (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every other check passed: slack in both modes at SS, TT and FF, clocks, constraints and exceptions, electrical limits, power, the drop, DRC, LVS, equivalence, gate-level simulation, crossings, the bench and coverage. The standard cells drew 14.733 mW on the workload (``power_mw`` 36.527 less ``macro_power_mw`` 21.794), within the goal of 22.089 mW. The run wrote ``runs/signoff.csv``.

The project's own checks ran on the same layout beside the sign-off (``make
checks checks-bad`` in the same checkout), and passed, and each refused its
bad input:

.. code-block:: text

   check_clocks: shift SS: tree aclk has 10861 gated flops behind 243 gates, late arrival 307.7 to 331.6 ps, mean 320.0 ps
   check_clocks: func SS: PASS  (and func TT, func FF, shift SS, shift TT, shift FF)
   check_hold_buffers: PASS, hold buffers take 0.23% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.0% of 64562 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.134 mW at idle, limit 11.494 mW

The hand-off views were written from this layout (``make handoff``), with
12 chains of 941 flops and one of 940 on ``aclk``, 279 on each DFI clock
and 109 on ``reg_clk``. ``make model-changes``, with release 1.1's views
built from ``c3db75d`` in run 25, found the same 3,868 arcs in both
models. Nearly all of them moved, because the layout is new. At the table
point where each arc changed most, the largest rise at SS is 303.9 ps on
the clock-to-output of ``csr_rdata[28]``, whose budget is 4 ns, and up to
215.6 ps on ``axi_rdata`` at the largest load; the largest fall is 219.2 ps
on the setup of ``dfi_rst1_n``. The sign-off's port budgets hold at every
corner.

Before and after, release 1.1 measured by the same checks on its layout
(run 25):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 24, 25)
     - Release 2.0 (run 32)
   * - Standard-cell power on the workload, TT
     - 27.612 mW (clock 6.766, sequential 17.071, combinational 3.775)
     - 14.733 mW (clock 3.814, sequential 6.800, combinational 4.119)
   * - Standard-cell power at idle, TT
     - 22.989 mW
     - 5.134 mW
   * - Hold buffers
     - 2,575, 2.19%
     - 287, 0.23%
   * - Setup slack at SS, both modes (sign-off)
     - 32.2 ps
     - 51.2 ps
   * - Hold slack, worst scene (sign-off)
     - 4.2 ps
     - 5.0 ps
   * - Latest mean clock arrival and clock skew (sign-off)
     - 300.4 ps, 31.2 ps
     - 301.3 ps, 29.0 ps
   * - Latest arrival, shift mode at SS (own check)
     - 331.3 ps
     - 331.6 ps
   * - Placed cells
     - 60,431
     - 64,571
   * - Standard-cell area
     - 9,448 um2
     - 9,979 um2
   * - Static drop, worst rail
     - 1.10%
     - 0.88%


Not run here: ``make check-views``, which reads the hand-off views back,
and the hold analysis by class.
