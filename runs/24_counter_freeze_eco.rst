Run 24: release 1.1, the counter freeze as an ECO on the layout of release 1.0
==============================================================================

Release 1.1 adds the counter freeze, bit 2 of ``CONTROL``, with ``IDENT``
version 0x02 (Kranj-RRM interface, section Register port). It is made as a
functional ECO on the routed database of release 1.0, as the plan's section
Counter freeze ECO describes. The RTL and scripts of release 1.0 are
unchanged, so ``make`` still builds the signed-off layout of run 21.

This run is the whole sign-off of both configurations with ``--record``,
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``13f078f`` with an empty build folder, then the release run on the
commit that holds its ``runs/signoff.csv``. Unless a paragraph names
another, every figure below comes from the record run.

The patch
---------

``eco/rrm_csr.patch`` changes ``rtl/rrm_csr.sv`` alone: 13 lines added and
9 removed. ``control`` and its synchroniser ``u_control_sync`` grow from two
bits to three, ``CONTROL`` reads and writes bits 2:0, ``IDENT`` reads
version 0x02, and each counter counts only while ``control_synced[2]`` is
low. No port is added. ``eco/rrm_tb.patch`` changes the reference model
and the testbench (380 lines added, 12 removed): the model knows the new
bit and ``IDENT`` value and counts each event as counted, left out or in
doubt, and the runs ``freeze`` and ``freeze_edges`` join the ``registers``
entry (Verification, section Release 1.1 runs). ``make eco-sources``
applies both to a copy of ``rtl/`` and ``tb/`` under ``build/rrm_eco``.

The ECO stage
-------------

``flow/eco_freeze.tcl`` (stage ``eco_freeze``, ``make eco-route``) reads the
final database of release 1.0 as ``make`` builds it, with its extraction
and scan listing, and writes ``build/rrm_eco/6_5_eco.odb``. In that order it:

- takes the fill out, and notes it for putting back;
- collects the next-state cones of ``csr_rdata[2]``, ``[8]`` and ``[9]``
  before any edit: each bit takes a copy of the cone of the bit whose
  function it now has (bit 2 that of bit 1 with ``control[2]`` for
  ``control[1]``, bit 9 that of bit 8, bit 8 that of bit 10);
- adds ``u_csr.control[2]`` beside ``u_csr.control[1]`` and the two
  synchroniser stages of bit 2 beside those of bit 1, as SDFHx1 scan flops
  on the clock leaf nets and scan enable nets of their siblings;
- gates each counter's registered event where it fans out to its counter,
  with an OR or an AND according to the event's polarity;
- removes the cones that now drive nothing;
- stitches the new flops into the chains of their siblings and writes the
  new scan listing;
- locks every cell of release 1.0 and places the new cells in free sites,
  repairs hold on the new paths with buffers only, and routes the nets
  whose pins changed with the router's incremental mode;
- puts the fill of release 1.0 back wherever it is free, and lists every
  change in ``build/rrm_eco/eco_cells.txt``.

The stages ``eco_finish``, ``eco_final_report`` and ``eco_gds`` then run
the fill, the reports and the GDS of release 1.0 on the ECO folder. On the
record run the ECO stage took 68 s, and the ECO stages with the picture
took 3.4 minutes. The layout of release 1.0, which they start from, was
final 10 minutes after the start, and its GDS 12 minutes after it.

Cells added and removed
-----------------------

``build/rrm_eco/eco_cells.txt`` of the record run lists 22 cells added
and 6 removed. No cell of release 1.0 moved or changed its master.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Kind
     - Where (um)
   * - ``u_csr.control[2]``
     - SDFHx1, ``reg_clk``, reset by its next-state gate
     - 168.21, 116.64
   * - ``u_csr.u_control_sync.stage1[2]``
     - SDFHx1, ``aclk``
     - 166.21, 115.83
   * - ``u_csr.u_control_sync.stage2[2]``
     - SDFHx1, ``aclk``
     - 161.41, 96.66
   * - ``eco_freeze_2``, ``eco_freeze_true_3``
     - AO32x1 (next state of ``control[2]``), INVx1 (its true output)
     - 168.0 to 168.6, 117.18
   * - ``eco_freeze_6``, ``eco_freeze_14``
     - INVx1 between the stages; INVx1 making the freeze for the OR gates
     - 161.1 to 161.4, 96.39
   * - ``eco_freeze_7`` to ``eco_freeze_13``
     - AO32x1, AO332x1, OA332x1, AO32x1 and three INVx1: the new cones of
       ``csr_rdata[2]``, ``[8]`` and ``[9]``
     - 165.3 to 169.1, 118.26 to 120.96
   * - ``eco_freeze_15`` to ``eco_freeze_20``
     - OR2x2 and OR2x4, the six event gates
     - 165.5 to 176.6, 95.58 to 110.70
   * - ``hold10504``, ``hold10505``
     - BUFx2, hold repair on the new ``reg_clk`` paths
     - 168.21 to 168.75, 116.91

The six cells removed are the old cones of ``csr_rdata[8]`` and ``[9]``:
``_077151_`` and ``_077163_`` (OA332x1), ``_077166_`` (AO32x1) and
``_077152_``, ``_077164_``, ``_077165_`` (INVx1). The old cone of
``csr_rdata[2]`` now serves another bit's copy and stays. 22 fill cells
gave way to the new cells, and the rest of the fill of release 1.0 went
back under its own names.

The stage routed 60 nets again. Sign-off's ``frozen`` check counts 69
nets rerouted, 0.11% of the block's 61,788 nets; the difference is nets
whose wires the router touched beside the listed ones.

.. image:: ../doc/images/eco_freeze.png
   :width: 480
   :alt: The north-east corner of the ECO layout, with the new cells outlined

The picture (``doc/images/eco_freeze.png``, written by ``flow/eco_image.py``
in the stage ``eco_image``) shows the north-east corner of the ECO layout,
from (157.1, 91.6) to (180.6, 125.0) um, with the 22 new cells outlined.
The register block and the counters lie there.

Goals and the frozen start
--------------------------

``signoff/rrm_eco.toml`` includes the same locked limits as ``rrm``. Its
``[frozen]`` start is ``build/rrm/6_final.def`` and keeps ports, pins, pin
order, outline, placement and clock tree, with the six removed cells and
the three new flops under ``except``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 395 s
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        10 of 10 items passed, 0 s
           cells_added 22 (at most 100), cells_removed 6 (at most 25),
           nets_rerouted 69 (at most 1235)

Sign-off of the record run
--------------------------

Both configurations ran side by side. ``rrm`` finished 105 minutes after
the start, ``rrm_eco`` 97, and the project's own checks on both layouts
took 4 minutes more:

.. code-block:: text

   SIGNOFF PASS rrm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rrm_eco: 30 passed; not applicable: antenna, levels, faults, record

.. code-block:: text

   check_clocks: func SS/TT/FF and shift SS/TT/FF: PASS (both layouts)
   check_hold_buffers: PASS, hold buffers take 2.19% of the standard-cell area, limit 8.00% (both layouts)
   check_vt: PASS, SLVT share 1.8% of 60422 cells, limit 32% (release 1.1)
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset (both)
   scan: PASS, all 16 chains shift (both; chain 11 of 943 flops, chain 15 of 109 in release 1.1)
   check-clocks-bad, check-hold-buffers-bad, check-vt-bad, check-xprop-bad, check-scan-bad: refused as expected (both)

The mutant check of ``rrm_eco`` caught 29 of 30 mutants and 17 of 20 in
control logic. Its survivors are ``u_ingress0.reset_sample`` inverted,
``u_selector.take_slice[0]`` stuck at 1, the inverted condition of
``answer_data`` in ``u_csr``, and ``!mid_next`` stuck at 0 in
``u_ingress0`` (Verification, section Mutants).

Figures before and after
------------------------

Sign-off of the record run, both layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, functional SS / TT / FF
     - 32.8 / 158.0 / 207.4 ps
     - 32.2 / 157.5 / 207.3 ps
   * - Hold slack, functional SS / TT / FF
     - 15.0 / 11.2 / 4.2 ps
     - 15.0 / 11.2 / 4.2 ps
   * - Setup slack, shift SS
     - 5,141.8 ps
     - 5,142.8 ps
   * - Registers
     - 12,908
     - 12,911
   * - Placed cells
     - 60,415
     - 60,431
   * - Standard-cell area
     - 9,445.6 um2
     - 9,447.8 um2
   * - Wire length
     - 505,116 um
     - 505,282 um
   * - Vias
     - 714,178
     - 714,393
   * - Power
     - 49.27 mW
     - 49.27 mW
   * - Static IR drop
     - 1.10% (VDD), 1.00% (VSS)
     - 1.10% (VDD), 1.00% (VSS)
   * - DRC markers beyond the stock rules
     - 0
     - 0
   * - Latest mean clock arrival (``scan_clk``, shift, SS)
     - 300.4 ps
     - 300.4 ps
   * - Crossings
     - 56
     - 57

The flow's final report and the project's checks, both layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold buffers
     - 2,573, 2.19% of standard-cell area
     - 2,575, 2.19%
   * - SLVT share
     - 1.8% of 60,406 cells
     - 1.8% of 60,422 cells
   * - Insertion at SS, functional / shift (latest late arrival)
     - 295.4 / 331.3 ps
     - 295.4 / 331.3 ps
   * - Skew at SS, ``aclk`` / ``dfi_clk0`` / ``dfi_clk1`` / ``reg_clk``
     - 20.0 / 39.9 / 34.9 / 1.6 ps
     - 20.0 / 39.9 / 34.9 / 1.6 ps
   * - ``reg_clk`` sinks
     - 110
     - 111

The worst setup path at SS is the same in both, from ``desc_valid`` to
``u_desc_ingest.id_q[1]``. It lost 0.6 ps in release 1.1, where the
extracted load of its input buffer ``input6350`` rose from 0.582 to
0.599 fF.

Hand-off views
--------------

On a copy of the record run's build, with its two sign-off reports,
``make handoff check-views check-views-bad`` and ``make eco-check-views``
wrote the hand-off views of both layouts, one timing session a corner, and
read them back. Both passed, and each refused its timing model with a
shifted arc. The ECO views' scan chain file lists chain 11 with 943 flops
and chain 15 with 109. For release 1.1 at FF:

.. code-block:: text

   check_views: PASS func setup: sign-off 207.3, flow constraints 205.2 (-2.1, allowed 18.7), hand-off constraints 205.2 (-2.1)
   check_views: PASS func hold: sign-off 4.2, flow constraints 5.2 (+1.1, allowed 18.7), hand-off constraints 5.2 (+1.1)
   check-views: passed
   check-views-bad: refused as expected

The timing model
----------------

``make eco-model-changes`` compares the hand-off timing models of both
layouts at each corner (``scripts/compare_models.py``). It ran on a copy of
the record run's build, whose layouts are the same files. Release 1.1 adds
the setup and hold arcs of ``csr_wdata[2]`` to ``reg_clk``; no arc is
removed. Of the 3,864 arcs that both models have, these changed by more
than 0.5 ps at some point of their tables:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs changed
     - Largest change
   * - SS
     - 114
     - +20.7 ps, setup of ``csr_addr[2]`` to ``reg_clk``
   * - TT
     - 82
     - +11.9 ps, setup of ``csr_addr[5]``
   * - FF
     - 60
     - +7.8 ps, setup of ``csr_addr[3]``

The largest changes are the setup of ``csr_addr``, ``csr_write`` and
``csr_req``, which feed the new read-word cones, and the minimum period of
``reg_clk`` (+17.0 ps at SS). The clock-to-output arcs of a few
``axi_rdata`` bits moved by up to 12.7 ps at their largest load and slew,
where the router took wires beside them again. Every change is a table
point of the model; the block's own ports keep the budgets of the
constraints, which sign-off checked.

Both layouts
------------

SHA-256 of the final DEF and netlist, so that a rebuild can be compared
with them:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - Release 1.0 ``build/rrm/6_final.def``
     - ``539a871c02d0b81712776bc9fa14283165e04f5cfcf6291eb2924d95144cbaef``
   * - Release 1.0 ``build/rrm/6_final.v``
     - ``8b96cf5dcf7bba1616df6c289f3a8d0332ef01283f60a8ad9087727847786a3c``
   * - Release 1.1 ``build/rrm_eco/6_final.def``
     - ``2e5b1e34befc41c9ddd3a62764389bcde8fc7799cb89e474c675b199a8c53659``
   * - Release 1.1 ``build/rrm_eco/6_final.v``
     - ``7b235e915a9c0dcf68daeb334fdc77908db1aee9fcc74037465b3b45ec887ef2``

Release 1.0's two files equal those of run 23, byte for byte.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
``efd7751``, which holds the ``runs/signoff.csv`` of the record run, with
an empty build folder, took 115 minutes. It rebuilt both layouts with the
SHA-256 sums above, and both configurations signed off with the release
bars, the record compared included:

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rrm_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults

``rrm_eco`` finished 104 minutes after the start and ``rrm`` 111; the
project's own checks and their bad inputs then passed on both layouts, as
in the record run. The mutant checks drew the same survivors as the record
run, and DRC ran on the same 50 windows.
