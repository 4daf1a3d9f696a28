Runs
====

Each row is one run of the ``rrm`` flow, on the netlist of its day. Setup is
the worst slack at SS in functional mode (WNS, with TNS the sum of the failing
ends), and hold the worst slack over both modes at SS, TT and FF. Both come
from the flow's own timing unless the row names sign-off. Overflow counts the
gcell edges over the reduced capacity at the end of global routing (each of
them still had free tracks), DRC the router's markers after fill, and area
the standard cells without taps and fill. Runs ``p01`` and ``p02`` belong to
the placement and end before the clock trees. A run that decided something
has its own page.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `p01 <p01_trial_128.rst>`_
     - Placement, ideal clocks
     - 8.3
     - 0
     - 25.7
     -
     -
     - 8,462 synthesised
   * - `p02 <p02_size_64.rst>`_
     - Placement, ideal clocks
     - 44.4
     - 0
     - 30.0
     -
     -
     - 6,788 synthesised
   * - `01 <01_tree_from_ports.rst>`_
     - Clock trees
     - not timed
     -
     -
     -
     -
     -
   * - `02 <02_write_clock_taps.rst>`_
     - Clock trees
     - not timed
     -
     -
     -
     -
     -
   * - `03 <03_scan_clock_branches.rst>`_
     - Clock trees
     - not timed
     -
     -
     -
     -
     -
   * - `04 <04_slvt_trees.rst>`_
     - Clock trees
     - not timed
     -
     -
     -
     -
     -
   * - `05 <05_first_route.rst>`_
     - GDS, quick sign-off
     - 8.0
     - 0
     - 9.1
     - not kept
     - 0
     - 8,407 before routing
   * - `06 <06_full_signoff.rst>`_
     - GDS, whole sign-off
     - 18.6 (sign-off)
     - 0
     - 11.8 (sign-off)
     - 1
     - 0
     - 8,564
   * - `07 <07_routed_balance.rst>`_
     - Final report
     - 23.2
     - 0
     - 11.6
     - 2
     - 0
     - 8,445
   * - `08 <08_power_grid.rst>`_
     - GDS, sign-off of slack and drop
     - 53.4
     - 0
     - 11.3
     - 1
     - 0
     - 8,450
   * - `09 <09_macro_stacks.rst>`_
     - GDS
     - 28.5
     - 0
     - 14.0
     - 3
     - 0
     - 8,427
   * - `10 <10_recheck.rst>`_
     - GDS, sign-off of layout and netlist
     - 40.1
     - 0
     - 12.9
     - 0
     - 0
     - 8,445
   * - `11 <11_stack_cuts.rst>`_
     - GDS, sign-off stopped
     - 36.1
     - 0
     - 11.8
     - 0
     - 0
     - 8,432
   * - `12 <12_held_nets.rst>`_
     - GDS, sign-off stopped
     - 18.9
     - 0
     - 14.9
     - 0
     - 0
     - 8,426
   * - `13 <13_final.rst>`_
     - GDS, hand-off, sign-off of layout and netlist
     - 28.2 (sign-off)
     - 0
     - 13.2 (sign-off)
     - 0
     - 0
     - 8,427
   * - `14 <14_three_entries.rst>`_
     - GDS, three loaded entries
     - 29.1
     - 0
     - 12.0
     - 0
     - 0
     - 9,635
   * - `15 <15_missed_ends.rst>`_
     - GDS
     - 39.1
     - 0
     - -1.2
     - 0
     - 0
     - 9,548
   * - `16 <16_pads_ahead.rst>`_
     - Repair after the tree
     - 11.4
     - 0
     -
     -
     -
     -
   * - `17 <17_dfi_muxes.rst>`_
     - Repair after the tree
     - 31.1
     - 0
     -
     -
     -
     -
   * - `18 <18_scan_port_buffer.rst>`_
     - Clock trees
     -
     -
     -
     -
     -
     -
   * - `19 <19_paired_pads.rst>`_
     - ECO (routed)
     - 31.8 (after the tree)
     - 0
     - 10.2 (after the tree)
     - 0
     - 0
     -
   * - `20 <20_functional_eco.rst>`_
     - GDS, sign-off of slack, limits and clocks
     - 46.2 (sign-off)
     - 0
     - 12.4 (sign-off)
     - 0
     - 0
     - 8,353
   * - `21 <21_whole_signoff.rst>`_
     - GDS, whole sign-off, hand-off
     - 32.8 (sign-off)
     - 0
     - 4.2 (sign-off)
     - 0
     - 0
     - 9,446
   * - `22 <22_hold_analysis.rst>`_
     - Hold analysis of run 21
     -
     -
     -
     -
     -
     -
   * - `23 <23_record_and_release.rst>`_
     - GDS, whole sign-off with the record, release run
     - 32.8 (sign-off)
     - 0
     - 4.2 (sign-off)
     - 0
     - 0
     - 9,446
   * - `24 <24_counter_freeze_eco.rst>`_
     - Release 1.1: ECO on the layout of run 21, whole sign-off of both
       releases with the record, release run
     - 32.2 (sign-off)
     - 0
     - 4.2 (sign-off)
     -
     - 0
     - 9,448
   * - `25 <25_power_baseline.rst>`_
     - Power of release 1.1: the layout of run 24 rebuilt, sign-off's
       power and the idle check; enable duty of the gated RTL
     -
     -
     -
     -
     -
     -
   * - `26 <26_gated_rtl.rst>`_
     - Release 2.0 RTL: synthesis, equivalence with release 1.1, bench,
       coverage and mutants
     -
     -
     -
     -
     -
     - 13,020 synthesised, macros included
   * - `27 <27_gated_trees.rst>`_
     - Release 2.0: repair after the tree, gated RTL
     - 15.1
     - 0
     - 5.3
     -
     -
     - 9,932
   * - `28 <28_gated_route.rst>`_
     - GDS, sign-off of slack and limits
     - 57.7 (sign-off)
     - 0
     - 4.1 (sign-off)
     - 4
     - 0
     - 9,943
   * - `29 <29_gate_sizes.rst>`_
     - GDS, sign-off of slack, limits and clocks
     - 27.1 (sign-off)
     - 0
     - 3.8 (sign-off)
     - 4
     - 0
     - 10,047
   * - `30 <30_split_leaves.rst>`_
     - GDS on the RTL of ``3c2fab3``, split leaf buffers, sign-off of
       slack, limits and clocks
     - 51.2 (sign-off)
     - 0
     - 5.0 (sign-off)
     - 17
     - 0
     - 9,979
   * - `31 <31_first_whole_signoff.rst>`_
     - Whole sign-off, record and release runs, of the flow of run 29
     - 69.4 (sign-off)
     - 0
     - 3.9 (sign-off)
     -
     - 0
     - 9,990
   * - `32 <32_record_run.rst>`_
     - Record run of the layout of run 30, whole sign-off
     - 51.2 (sign-off)
     - 0
     - 5.0 (sign-off)
     -
     - 0
     - 9,979
   * - `33 <33_views_and_mutant_probe.rst>`_
     - Hand-off views, hold analysis and mutant probe on the layout of
       run 32; clock check of release 1.1
     -
     -
     -
     -
     -
     -
   * - `34 <34_release_2_0.rst>`_
     - Release 2.0: record and release runs, whole sign-off
     - 51.2 (sign-off)
     - 0
     - 5.0 (sign-off)
     -
     - 0
     - 9,979
   * - `35 <35_mutant_tests.rst>`_
     - Bench and mutants, RTL of release 2.0
     -
     -
     -
     -
     -
     -
   * - `36 <36_spare_base.rst>`_
     - Release 2.1: GDS with spare-cell islands, own checks
     - 57.2
     - 0
     - 5.2
     -
     - 0
     - 10,156
   * - `37 <37_status_eco.rst>`_
     - Release 2.2: metal-only ECO on the layout of run 36
     - 57.1
     - 0
     - 5.2
     -
     - 0
     - 10,156
   * - `38 <38_record_run_2_1_2_2.rst>`_
     - Releases 2.1 and 2.2: record run, whole sign-off of both levels
     - 66.3 (sign-off)
     - 0
     - 3.9 (sign-off)
     -
     - 0
     - 10,159 (sign-off)
   * - `39 <39_release_run_2_1_2_2.rst>`_
     - Releases 2.1 and 2.2: release run, whole sign-off of both levels,
       hand-off views and their changes
     - 66.3 (sign-off)
     - 0
     - 3.9 (sign-off)
     -
     - 0
     - 10,159 (sign-off)
   * - `40 <40_release_run_hold_pad.rst>`_
     - Releases 2.1 and 2.2: release run of the final commit, with the
       ECO hold-pad trial
     - 66.3 (sign-off)
     - 0
     - 3.9 (sign-off)
     -
     - 0
     - 10,159 (sign-off)
   * - `41 <41_bypass_eco.rst>`_
     - Release 2.3: ECO on release 2.2, second match of a hand-off and the
       same-edge hold; record run
     - 65.6 (sign-off)
     - 0
     - 3.9 (sign-off)
     -
     - 0
     - 10,171 (sign-off)
   * - `42 <42_release_run_2_3.rst>`_
     - Releases 2.1 and 2.3: release run of ``9308bfe``
     - 65.6 (sign-off)
     - 0
     - 3.9 (sign-off)
     -
     - 0
     - 10,171 (sign-off)
   * - `43 <43_ready_eco.rst>`_
     - Release 2.4: ECO on release 2.3, a head that waits in its slice
       stays ready; record run
     - 66.3 (sign-off)
     - 0
     - 4.2 (sign-off)
     -
     - 0
     - 10,178 (sign-off)
   * - `44 <44_release_run_2_4.rst>`_
     - Releases 2.1 and 2.4: release run of ``1e5e848``
     - 66.3 (sign-off)
     - 0
     - 4.2 (sign-off)
     -
     - 0
     - 10,178 (sign-off)
   * - `45 <45_load_layout.rst>`_
     - Release 2.5: new layout with a two-cycle loader; record run
     - 28.6 (sign-off)
     - 0
     - 4.1 (sign-off)
     -
     - 0
     - 10,223 (sign-off)
   * - `46 <46_release_run_2_5.rst>`_
     - Releases 2.1 and 2.5: release run of ``1d7ef83``
     - 28.6 (sign-off)
     - 0
     - 4.1 (sign-off)
     -
     - 0
     - 10,223 (sign-off)

Sign-off
--------

Run 38 is the record run of releases 2.1 and 2.2, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``e31ab9e``, which built
and signed both levels and wrote their rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rrm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rrm_eco: 30 passed; not applicable: antenna, levels, faults, record

Run 40 is their release run, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of ``42b777d``, the final commit of the flow, with
an empty build folder. It rebuilt both DEFs and netlists of run 38 byte
for byte, signed both levels off with the record check passing, and ran
the project's own checks on both layouts, the ECO hold-pad trial among
them, all passing. Run 39, the release run of ``f9c0030`` before the trial
was added, gave the same:

.. code-block:: text

   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rrm_eco: 31 passed; not applicable: antenna, levels, faults

Run 41 made release 2.3 as an ECO on the layout of release 2.2 and ended
with its record run, ``signoff run signoff/rrm_bypass.toml --record`` on the
layout of ``9bd3c6e``, which wrote the rows of ``rrm_bypass``. Run 42 is the
release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of ``9308bfe``, which rebuilt all three layouts, release 2.3's as in run 41
byte for byte, and signed releases 2.1 and 2.3 off with the record check
passing:

.. code-block:: text

   SIGNOFF PASS rrm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS rrm_bypass: 30 passed; not applicable: lock, antenna, levels, faults

Run 43 made release 2.4 as an ECO on the layout of release 2.3 and ended
with its record run, ``make ready-signoff-run SIGNOFF_FLAGS=--record`` on
the layout of ``8a10ca8``, which wrote the rows of ``rrm_ready``:

.. code-block:: text

   SIGNOFF PASS rrm_ready: 30 passed; not applicable: antenna, levels, faults, record

Run 44 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of ``1e5e848``, which rebuilt all four layouts, release
2.4's as in run 43 byte for byte, and signed releases 2.1 and 2.4 off with
the record check passing:

.. code-block:: text

   SIGNOFF PASS rrm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS rrm_ready: 30 passed; not applicable: lock, antenna, levels, faults

Run 45 made release 2.5 as a new layout of its patched RTL and ended with
its record run, ``make load-signoff-run SIGNOFF_FLAGS=--record``, which
failed only the bench's count of entries and wrote the rows of
``rrm_load``. Once the new bench run shared an entry, the checks that read
the bench were recorded again on the same layout with ``signoff run
signoff/rrm_load.toml --record --only design,bench,coverage,mutants,gatesim``:

.. code-block:: text

   SIGNOFF FAIL rrm_load (not signed off): 29 passed; failed: design; not applicable: antenna, levels, faults, record
   SIGNOFF PARTIAL rrm_load (not signed off): 5 passed; not applicable: record; not run: lock, size, equiv, ...

Run 46 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of ``1d7ef83``, which rebuilt all five layouts, release
2.5's as in run 45 byte for byte, and signed releases 2.1 and 2.5 off with
the record check passing:

.. code-block:: text

   SIGNOFF PASS rrm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS rrm_load: 30 passed; not applicable: lock, antenna, levels, faults

Run 34 made release 2.0. The record run, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``cf9ddf6``, rebuilt the
layout of run 32 byte for byte and wrote ``runs/signoff.csv`` with the
same figures; the release run from a clean checkout of ``8f21d45`` rebuilt
it again and signed it off, with the project's own checks and the
equivalence with release 1.1 passing in the same run:

.. code-block:: text

   SIGNOFF PASS rrm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults

The sections below are those of releases 1.0 and 1.1.

Run 24 made release 1.1 as an ECO on the layout of run 21 and went
through the whole sign-off of both configurations, ``rrm`` and
``rrm_eco``, with ``--record`` from a clean checkout of ``13f078f``. The
release run from a clean checkout of ``efd7751`` rebuilt both layouts
byte for byte and signed both off, with the project's own checks passing
on both:

.. code-block:: text

   SIGNOFF PASS rrm_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults

Run 23 rebuilt the layout of run 21 byte for byte from a clean checkout
of ``13628aa`` and went through the whole sign-off with ``make signoff
SIGNOFF_FLAGS=--record`` in 101 minutes. The timing audit finished within
its time-out, and the run wrote ``runs/signoff.csv`` with every figure. Its
only failure was the pending row for the figures that run 21 had left out,
which this run made stale; the row was removed. The release run, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``58132a0``
with an empty build folder, then signed the block off, and the project's
own checks passed in the same run:

.. code-block:: text

   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults

Run 21, the first whole run of this layout (``b5bda01``), passed 25 checks;
its timing audit at SS, which four checks read, ran past its 60-minute
time-out (see its page):

.. code-block:: text

   SIGNOFF FAIL rrm (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, faults, record

A first release run from a clean checkout of ``9b5e8ad``, on the same
layout with ``patience = 3``, judged the audit and passed 29 checks, and
failed only the record, which then lacked the audit's five figures.

The earlier runs below are kept for their history.

Run 06 went through the whole sign-off, ``signoff run signoff/rrm.toml --out
build/signoff/full -j 4``, in 89 minutes:

.. code-block:: text

   SIGNOFF FAIL rrm (not signed off): 23 passed; failed: mutants, structure, crossings, ir, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Run 06
     - Cause and state
   * - ``ir``
     - 4.06% on VDD (limit 3%)
     - Thin M5 rail straps; mended in run 08
   * - ``drc``
     - ``M6.W.2`` 41, ``M7.W.2`` 27
     - Wide cut arrays in the grid's stacks; mended in runs 08 and 09
   * - ``structure``
     - 30 unread inputs
     - ``csr_wdata[31:2]``, now listed under ``[[allow]]``
   * - ``crossings``
     - 1,170 unlisted crossings
     - The crossings and related clocks are now listed in the
       configuration
   * - ``mutants``
     - 83.3% caught (at least 85%)
     - A matter of the testbench, not of the layout
   * - ``record``
     - no row in ``runs/signoff.csv``
     - Written by run 10 with ``--record``

Its main figures were 18.6 ps of setup slack at SS, 11.8 ps of hold slack,
49 ps of clock skew, 30 ps of clock slew at TT, 38 ps of port skew and
46.6 mW.

Run 13, the final layout, was checked again for the groups that the layout
and the netlist decide, with ``--record --only slack,electrical,clocks,
power,ir,drc,lvs,routing,placement,grid,macros,equiv,gatesim,structure,
crossings``, in 71 minutes. Every group passed but ``drc``, whose only
failure is the pending row of ``M5.W.3``: the deck finds no marker of that
rule any more, so the row is now removed. The deck's other markers all lie
in rules that stock blocks break too. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL rrm (not signed off): 14 passed; failed: drc; not applicable: record; not run: lock, design, bench, coverage, mutants, size, rtl, frozen, antenna, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults
   fail pending/rule/M5.W.3: nothing fails under the pending row rrm:drc:rule/M5.W.3: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 13
   * - Static drop, VDD
     - 4.06%
     - 0.89% (VSS 1.05%)
   * - Deck rules beyond the stock ones
     - 2 (68 markers)
     - 0
   * - Slew over its limit at SS
     - 0 pins
     - 0 pins
   * - Setup slack at SS
     - 18.6 ps
     - 28.2 ps
   * - Hold slack, worst scene
     - 11.8 ps
     - 13.2 ps
   * - Clock skew, worst clock and scene
     - 49 ps
     - 22 ps
   * - Clock pin slew at TT
     - 30.2 ps
     - 36.3 ps
   * - Port registers off the mean arrival
     - 38 ps
     - 12 ps
   * - Power
     - 46.6 mW
     - 46.3 mW
