Run 25: power baseline of release 1.1, and its idle power
=========================================================

Release 2.0 adds clock gates to cut power. Its targets are relative to
release 1.1, measured by the same checks: standard-cell power on the
workload (sign-off's ``power_mw`` less ``macro_power_mw``) at least 20%
lower, and standard-cell power at idle at least 50% lower by the project's
own check. This run measures both on the release 1.1 layout, and adds
that check, ``make idle-power``.

The layout of release 1.1 was built again from commit ``c3db75d`` in a
worktree of its own outside the repository (``/var/cache/rrm2/base``, its
build folder empty at the start), with ``make eco-gds`` on eight threads.
It built release 1.0 and then the 1.1 ECO in 16 minutes, and both came out
byte for byte as in run 24:

.. code-block:: text

   539a871c02d0b81712776bc9fa14283165e04f5cfcf6291eb2924d95144cbaef  build/rrm/6_final.def
   8b96cf5dcf7bba1616df6c289f3a8d0332ef01283f60a8ad9087727847786a3c  build/rrm/6_final.v
   2e5b1e34befc41c9ddd3a62764389bcde8fc7799cb89e474c675b199a8c53659  build/rrm_eco/6_final.def
   7b235e915a9c0dcf68daeb334fdc77908db1aee9fcc74037465b3b45ec887ef2  build/rrm_eco/6_final.v

Sign-off's power
----------------

In that worktree, after ``make eco-sources`` for the patched bench,
``signoff run signoff/rrm_eco.toml --only power --out
build/signoff/base_power`` needed no other group and passed in 11 minutes:

.. code-block:: text

   PASS  power        6 of 6 items passed, 671 s
   figures: power_mw=49.274

Every figure equals that of the release run of run 24 to the last digit,
and so do its activity and its table of instances. Sign-off takes power
at TT, on its own extraction (OpenROAD's extractor with the kit's
``rcx_patterns.rules`` and via resistances, one file for all three
corners), with the activity of the workload run (``+test=workload``) on
the final netlist in Verilator without cell delays. Its window is the
whole run, 8,086 ns with the reset and 8,629 ``aclk`` cycles, as
``signoff/rrm.limits.toml`` sets none. It annotates every pin and times
with no clock, so that each rate is the simulation's, and with the
ports' drivers and loads alone. A cell with an output that carries a clock
in functional mode counts as clock, another register as sequential, the
rest as combinational. The macros add ``power.macro_mw`` (2.5 mW for each
of the eight ``sram_128x64_2clk`` and 1.5 mW for the ``sram_128x64_1clk``,
21.5 mW) to the 0.162 mW that Liberty gives them, the switching of the
nets they drive.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Whole block
     - Standard cells
   * - ``power_mw``
     - 49.274
     - 27.612
   * - ``internal_power_mw``
     - 19.551
     - 19.551
   * - ``switching_power_mw``
     - 8.198
     - 8.035
   * - ``leakage_power_mw``
     - 0.025
     - 0.025
   * - ``clock_power_mw``
     - 6.766
     - 6.766
   * - ``sequential_power_mw``
     - 17.071
     - 17.071
   * - ``combinational_power_mw``
     - 3.775
     - 3.775
   * - ``macro_power_mw``
     - 21.662
     -

The standard-cell column is ``power_mw`` less ``macro_power_mw``, split by
``power/instances.tsv`` without the nine macros.

The idle check
--------------

``make idle-power IDLE_DIR=FOLDER`` measures a layout folder's standard
cells at idle; ``idle-power-bad`` shows it refusing bad inputs. Both are in
``tools/checks.mk``, with their results in ``build/checks/idle/NAME``.

- ``tests/idle/rrm_idle_tb.sv`` runs ``6_final.v`` with the kit's cell
  models in poppy, as the scan test does. All four functional clocks run
  at their periods, the four resets are held for 8 ``reg_clk`` cycles and
  released at 80 ns, and every functional input stays at 0 but the two
  ``chN_drained``, which are 1: with no read outstanding a channel is
  drained. With both at 0 the figures below came out the same to the
  last digit. ``scan_en``, ``test_mode`` and ``scan_clk`` are 0. poppy
  writes the activity of the window from 300 ns to 1,300 ns as SAIF:
  1,067 ``aclk``, 533 DFI and 100 ``reg_clk`` cycles, starting 22
  ``reg_clk`` cycles after the release. The bench checks that the control
  outputs are known and idle then and do not move in the window.
- ``scripts/idle_extract.tcl`` extracts ``6_final.def`` in OpenROAD as
  sign-off does. For release 1.1 its SPEF equals sign-off's ``TT.spef``
  line for line beyond the header. The flow's own ``6_final.spef`` comes
  from laypnr's extractor, with 92.5 pF on its nets against 84.5 pF; with
  it the idle total is 0.19 mW higher, all of it on clock nets.
- ``scripts/idle_power.tcl`` reads ``6_final.odb`` with the TT Liberty,
  the extraction and the SAIF, gives each net's activity to every pin on
  it (poppy writes nets, not the kit cells' pins), deletes the clocks
  after grouping the cells as sign-off does, and sums
  ``sta::instance_power`` over the standard cells. It fails on a missing
  or empty file, a SAIF whose window is not the given one, fewer than 95%
  of the pins annotated (none, where the scope matches nothing) and a
  power value it cannot read, and the make target fails unless the log
  holds each of the five figures once and the verdict.

Fed sign-off's own workload activity (``activity/activity.tcl``) in place
of the SAIF, the same script gave 27.612 mW, with clock 6.766, sequential
17.070, combinational 3.775, internal 19.551, switching 8.035 and leakage
0.025: sign-off's standard-cell figures. The two measurements differ in
their activity alone.

Idle power of release 1.1
-------------------------

``make idle-power IDLE_DIR=/var/cache/rrm2/base-build/rrm_eco`` on branch
``power`` at ``6793ecc`` took 90 seconds, 64 of them for the extraction:

.. code-block:: text

   idle: window from 300000 ps for 1000000 ps, 1067 aclk cycles
   idle: PASS, 1000000 ps of idle activity written
   idle_power: 61802 nets under rrm_idle_tb/dut in build/checks/idle/rrm_eco/idle.saif, 61802 of them in the layout
   idle_power: 270915 of 270915 standard-cell pins (100.00%) took their activity from build/checks/idle/rrm_eco/idle.saif under rrm_idle_tb/dut
   idle_power: standard cells 21.003 mW total, internal 16.169, switching 4.808, leakage 0.027 (corner TT, window 1000.0 ns, 9 macros left out)
   idle_power: standard cells 6.765 mW clock (372 cells)
   idle_power: standard cells 14.205 mW sequential (12911 cells)
   idle_power: standard cells 0.034 mW combinational (47148 cells)
   idle_power: standard cells 0.027 mW leakage
   idle_power: PASS

.. list-table::
   :header-rows: 1

   * - Standard cells (mW)
     - Workload (sign-off)
     - Idle (``idle-power``)
     - Release 2.0 target
   * - Total
     - 27.612
     - 21.003
     - 22.089 workload, 10.502 idle
   * - Clock
     - 6.766
     - 6.765
     -
   * - Sequential
     - 17.071
     - 14.205
     -
   * - Combinational
     - 3.775
     - 0.034
     -
   * - Leakage
     - 0.025
     - 0.027
     -

At idle the clocks still run into every flop, so 76% of the workload's
standard-cell power remains. The clock trees draw the same in both runs,
and the flops 83% of their workload power. By block, the idle power of the
flops is ``u_queues`` 6.73 mW (5,733 flops), ``u_tracker`` 2.34 (2,200),
``u_output`` 1.57 (1,430), ``u_selector`` 0.96 (891), both ingresses
0.49 each (562 each), ``u_desc_ingest`` 0.47 (377), both slices 0.41 each
(393 each) and ``u_csr`` 0.33 (358), about 1.1 uW a flop. The 50% target
therefore asks for about 10.5 mW less from flops and their clock leaves.

The netlist starts at X, and the flops that no reset reaches keep X
through the window, as 30,191 of the 61,802 nets do. They would not
switch at idle either way. Time at X counts as neither high nor a
transition, which only moves the leakage (0.027 mW against 0.025 mW in
the workload).

The bad inputs, each refused for its own reason:

.. code-block:: text

   idle-power: FAIL, no single clock figure in build/checks/idle/rrm_eco/bad/report_cut.log
   idle-power-bad (report): refused as expected
   idle_power: FAIL, no file build/checks/idle/rrm_eco/bad/missing.saif (IDLE_SAIF)
   idle-power-bad (missing): refused as expected
   idle_power: FAIL, build/checks/idle/rrm_eco/bad/empty.saif is empty (IDLE_SAIF)
   idle-power-bad (empty): refused as expected
   idle_power: FAIL, no pin took an activity from build/checks/idle/rrm_eco/bad/wrong_scope.saif: the scope rrm_idle_tb/dut matches nothing
   idle-power-bad (scope): refused as expected

The misplaced file is the idle SAIF filed under ``rrm_tb``
(``tests/cases/idle_wrong_scope.sed``), the cut report the log without its
clock line (``tests/cases/idle_report_cut.sed``).

poppy left a continuous assignment of the concatenation of all eight
control outputs in the bench at 0 while ``desc_ready`` was 1 (shorter
concatenations were right), so the bench reads the outputs one by one.
