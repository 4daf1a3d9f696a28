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
  models in the simulator, as the scan test does. All four functional
  clocks run at their periods, the four resets are held for 8 ``reg_clk``
  cycles and released at 80 ns, and every functional input stays at 0 but
  the two ``chN_drained``, which are 1: with no read outstanding a channel
  is drained. ``scan_en``, ``test_mode`` and ``scan_clk`` are 0. The
  simulator writes the activity of the window from 300 ns to 1,300 ns as
  SAIF: 1,067 ``aclk``, 533 DFI and 100 ``reg_clk`` cycles, starting 22
  ``reg_clk`` cycles after the release. The bench checks that the control
  outputs are known and idle then and do not move in the window. The
  block starts from random values in two states (seed 1, on ``rrm``
  alone, as ``IDLE_START`` in ``tools/checks.mk`` sets), as sign-off's
  Verilator runs do, so that no flop that the resets miss stays unknown
  (see below).
- ``scripts/idle_extract.tcl`` extracts ``6_final.def`` in OpenROAD as
  sign-off does. For release 1.1 its SPEF equals sign-off's ``TT.spef``
  line for line beyond the header. The flow's own ``6_final.spef`` comes
  from the router's extractor, with 92.5 pF on its nets against 84.5 pF;
  with it the idle total is 0.19 mW higher, all of it on clock nets.
- ``scripts/idle_power.tcl`` reads ``6_final.odb`` with the TT Liberty,
  the extraction and the SAIF, gives each net's activity to every pin on
  it (the simulator writes nets, not the kit cells' pins), deletes the
  clocks after grouping the cells as sign-off does, and sums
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

``make idle-power IDLE_DIR=/var/cache/rrm2/base-build/rrm_eco`` with the
check of commit ``de37d21`` on branch ``power`` took 3 minutes from an
empty result folder, about one for the extraction, and gave:

.. code-block:: text

   idle: window from 300000 ps for 1000000 ps, 1067 aclk cycles
   idle: PASS, 1000000 ps of idle activity written
   idle_power: 61802 nets under rrm_idle_tb/dut in build/checks/idle/rrm_eco/idle.saif, 61802 of them in the layout
   idle_power: 270915 of 270915 standard-cell pins (100.00%) took their activity from build/checks/idle/rrm_eco/idle.saif under rrm_idle_tb/dut
   idle_power: standard cells 22.989 mW total, internal 18.152, switching 4.808, leakage 0.029 (corner TT, window 1000.0 ns, 9 macros left out)
   idle_power: standard cells 6.765 mW clock (372 cells)
   idle_power: standard cells 16.188 mW sequential (12911 cells)
   idle_power: standard cells 0.036 mW combinational (47148 cells)
   idle_power: standard cells 0.029 mW leakage
   idle_power: PASS

.. list-table::
   :header-rows: 1

   * - Standard cells (mW)
     - Workload (sign-off)
     - Idle (``idle-power``)
     - Release 2.0 target
   * - Total
     - 27.612
     - 22.989
     - 22.089 workload, 11.495 idle
   * - Clock
     - 6.766
     - 6.765
     -
   * - Sequential
     - 17.071
     - 16.188
     -
   * - Combinational
     - 3.775
     - 0.036
     -
   * - Leakage
     - 0.025
     - 0.029
     -

At idle the clocks still run into every flop, so 83% of the workload's
standard-cell power remains. The clock trees draw the same in both runs,
and the flops 95% of their workload power. By block, the idle power of the
flops is ``u_queues`` 7.40 mW (5,733 flops), ``u_tracker`` 2.84 (2,200),
``u_output`` 1.85 (1,430), ``u_selector`` 1.15 (891), both ingresses
0.55 each (562 each), both slices 0.51 each (393 each), ``u_desc_ingest``
0.49 (377) and ``u_csr`` 0.34 (358): 1.29 uW an ``aclk`` flop, about 1.0
uW one on a DFI clock or ``reg_clk``. The 50% target therefore asks for
11.5 mW less, from flops and their clock leaves.

From X, as ``tests/xcheck`` starts, the flops that no reset reaches keep X
through the window, on 30,191 of the 61,802 nets. They switch no more
than from known values, but the timer then reads each of them as a flop
whose data differs from its output (duty 0 on both ``D`` and ``QN``) and
takes lower internal power for its clock. From X the same check gave
21.003 mW, sequential 14.205; from random values it gives 22.989 with
seeds 1, 2 and 3 alike, with no net at X. The two ``chN_drained`` at 0
gave the same figures, from either start.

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

The simulator left a continuous assignment of the concatenation of all
eight control outputs in the bench at 0 while ``desc_ready`` was 1
(shorter concatenations were right), so the bench reads the outputs one by
one.

Enable duty of the gated RTL
----------------------------

Once the gated RTL of release 2.0 (``4508b9f``) was merged,
``make gate-duty`` ran the locked bench's workload run and the idle bench
on the RTL, with a counter bound into each of the 243 instances of
``rrm_clock_gate`` (``tests/duty/rrm_gate_duty.sv``) and the bench itself
untouched. Each counter counts the rising edges of its gate's clock in the
window, and those with the enable high. The workload window is the
bench's throughput window, 6,000 ``aclk`` cycles from 1,780 ns; the idle
window is that of ``idle-power``, 1,067 cycles from the same random
start: from X the 96 order-queue entry gates hold an unknown enable all
through it. The flops behind each gate come from the synthesised netlist,
where 10,861 of the 12,911 flops sit behind a gate. Every gate is on
``aclk``. ``scripts/gate_duty.py`` writes a row a gate to
``build/checks/duty/gate_duty.tsv`` and a row a bank (the gates whose
paths differ in their indices alone), with the duty weighted by flops, to
``gate_duty.txt``:

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flops a gate
     - Workload (range)
     - Idle
   * - ``u_tracker.g_row[*].u_gate``
     - 64
     - 34
     - 1.0% (0.0-3.8)
     - 0
   * - ``u_queues.g_queue[*].g_part[*].u_head_gate``
     - 32
     - 49-62
     - 40.1% (27.9-80.1)
     - 0
   * - ``u_queues.g_queue[*].g_part[*].u_next_gate``
     - 32
     - 49
     - 40.2% (27.9-80.0)
     - 0
   * - ``u_queues.g_queue[*].g_part[*].u_third_gate``
     - 32
     - 49
     - 40.7% (27.9-82.0)
     - 0
   * - ``u_output.g_skid[*].g_part[*].u_gate``
     - 20
     - 53-57
     - 25.0% (0.0-100.0)
     - 0
   * - ``u_selector.g_data_stage[*].g_part[*].u_gate``
     - 12
     - 64
     - 3.4% (2.1-5.8)
     - 0
   * - ``u_queues.g_link[*].u_gate``
     - 8
     - 48
     - 0.9% (0.0-3.3)
     - 0
   * - ``u_ingress0.handoff_gate[*].u_gate``, ``u_ingress1``
     - 5, 5
     - 19-64
     - 49.3%, 49.2%
     - 0
   * - ``u_csr.g_counter[*].u_gate``
     - 6
     - 32
     - 19.3% (0.0-100.0)
     - 0
   * - ``u_queues.g_queue[*].u_list_gate``
     - 16
     - 12
     - 1.5% (0.0-6.3)
     - 0
   * - ``u_desc_ingest.g_ring[*].u_freed_gate``
     - 2
     - 64
     - 100%
     - 0
   * - ``u_slice0.g_error[*].u_gate``, ``u_slice1``
     - 2, 2
     - 64
     - 24.6%, 24.6%
     - 0
   * - ``u_desc_ingest.g_input_gate[*].u_gate``
     - 2
     - 32-46
     - 75.2%
     - 100%
   * - ``u_desc_ingest.u_free_gate``
     - 1
     - 64
     - 100%
     - 0
   * - ``u_desc_ingest.u_allocation_gate``
     - 1
     - 20
     - 24.8%
     - 0
   * - ``u_output.u_retire_gate``
     - 1
     - 17
     - 100%
     - 0
   * - All gates
     - 243
     - 10,861 flops
     - 27.2%
     - 0.7%

At idle only the two descriptor input gates open, on every cycle: their
enable is ``desc_ready``, which is high while the block waits. The free
list, the freed slots and the retirement fields are open on every
workload cycle.
