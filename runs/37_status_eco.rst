Run 37: release 2.2, the register map change on the spares of release 2.1
=========================================================================

Release 2.2 changes the register map alone. ``STATUS`` bit 12 reads the
counter freeze as the ``aclk`` side applies it (``u_csr.control_synced[2]``,
the second stage of ``u_control_sync`` for bit 2), and ``IDENT`` reads
0x524D033F, version 0x03. ``eco/rrm_csr.patch`` makes the change in the
RTL. The layout is a metal-only ECO on the routed layout of release 2.1: two
flops take new next states from spare gates of its islands, and no cell is
added, removed, moved or resized.

On the final layout
-------------------

The sections after this one describe the first try, on the first layout
of release 2.1 (two spare flops an island, 134,761 components and 66,221
nets). The final layout of release 2.1 (run 36, three spare flops an
island) has 136,625 components and 66,669 nets, and there the same stages,
with the map of ``e31ab9e`` that covers a term with up to three nets, gave
(record run, run 38):

.. code-block:: text

   eco_map: answer_data[12]: term is NOR of _026845_ _037080_ _011333_
   eco_map: csr_rdata[8]: IDENT term of u_csr.csr_rdata\[9\]$_DFFE_PP_ is NOR of _037404_ _037623_ _026835_
   eco_map: u_csr.answer_data\[12\]$_DFFE_PP_: spare_30_NOR3x1_0 spare_30_NOR2x1_0 spare_30_INVx1_0 in spare_30, 10.5 um from the cone
   eco_map: u_csr.csr_rdata\[8\]$_DFFE_PP_: spare_32_NOR3x1_0 spare_32_NOR2x1_0 spare_32_INVx1_0 in spare_32, 13.0 um from the cone
   eco_status: 16 nets to route again, 6 of them new
   eco_route: 0 markers from the router
   eco_splice: 66659 nets held byte for byte, every section but NETS equal to the start
   eco_splice: 16 nets spliced, 281.0 um of wire on M1 M2 M3 M4 M5
   eco_assemble: func_SS   setup     57.1 ps  hold     12.6 ps
   eco_assemble: func_FF   setup    199.2 ps  hold      5.2 ps
   eco-final: COMPONENTS 136625 ; as in release 2.1

No net needed an inverted input. The map before ``e31ab9e`` covered the
``IDENT`` term with two nets at most and stopped on this layout, since
synthesis and placement split that cone into three nets here. The
changed flip-flops meet setup and hold with margin at every corner (hold
at FF 69.3 ps for ``answer_data[12]`` and 78.2 ps for ``csr_rdata[8]``).
Sign-off gave ``SIGNOFF PASS rrm_eco: 30 passed``, with ``frozen`` clean
and 16 nets routed again (run 38). The picture ``doc/images/eco_status.png``
is of this layout.

The first try
-------------

This run started from the layout of release 2.1 of run 36 in
``build/rrm`` with ``make -o final eco-synth eco-gds``, then ``make -o
final eco-map-bad eco-splice-bad`` and ``make -o final eco-equiv``. ``-o
final`` keeps make from building the layout of release 2.1 again. That
layout has 134,761 components, 40 spare islands among them, and 66,221
nets. The ECO stages took 2.2 minutes to the spliced and timed layout, and
5.2 minutes with the fill check, final report, GDS and picture.

The cones
---------

``flow/eco_map.py`` reads the start's DEF and the cell functions of the
slow-corner Liberty, and works with truth tables over the registers and ports
of each cone. Each new term is built as a NOR of existing nets and ORed into
the flop's old next state, so the old cone keeps its cells and its function
outside the new term.

.. list-table::
   :header-rows: 1

   * - Flop
     - New term
     - Existing nets (NOR)
   * - ``u_csr.answer_data[12]`` (``aclk``)
     - load in ``SERVE_IDLE`` with ``request_synced``, address outside 4 to
       9, and ``control_synced[2]``
     - ``_026845_`` (not loading), ``_037080_`` (address in 4 to 9), and
       ``_023654_`` (``control_synced[2]``) through a spare inverter
   * - ``u_csr.csr_rdata[8]`` (``reg_clk``)
     - the ``IDENT`` term of bit 9: its next state with its own value and
       answer bit at 0
     - ``_037404_`` (not loading ``csr_rdata``) and ``_037407_`` (not an
       idle ``IDENT`` read out of reset)

The map checks that the old next state of ``answer_data[12]`` is 0 in the
default arm with the freeze set, and, on the edited netlist, that
``csr_rdata[8]`` now follows ``csr_rdata[9]`` with its own value and answer
bit, and that ``answer_data[12]`` takes its old next state or the new term.

The QN net of the freeze flop was passed over because it reaches a scan
input in ``u_ingress1`` over M6, which must stay as it is. The map takes
``_023654_``, the output of the inverter behind it that gates the counters,
and inverts it again in a spare.

Spares used
-----------

The map takes the nearest island that has every cell a recipe needs. Both
islands are listed in ``build/rrm_eco/eco_spares.txt``, which the spare
check reads.

.. list-table::
   :header-rows: 1

   * - Island
     - Cells
     - Serves
     - Distance from the cone
   * - ``spare_30``
     - ``NOR3x1_0``, ``NOR2x1_0``, ``INVx1_0``, ``INVx1_1``
     - ``answer_data[12]``
     - 10.4 um
   * - ``spare_31``
     - ``INVx1_0``, ``OAI21x1_0``
     - ``csr_rdata[8]``
     - 12.1 um

For ``answer_data[12]`` the NOR3 makes the term, the NOR2 and an inverter OR
it into the old next state, and the other inverter makes the freeze's
complement. For ``csr_rdata[8]`` the OAI21 takes the two nets and the old
next state through the inverter.

Routing and splice
------------------

15 nets changed their pins: the 6 new nets, the 7 existing nets that gained
a spare input (the two old next states among them), and the two tie nets of
the islands, which lost the inputs that were taken. ``flow/eco_route.tcl``
read the edited DEF, made the other 66,212 nets special with their
1,679,020 shapes as special wiring, and routed the 15 nets with M5 as the
top layer in 18 s, with no marker. ``flow/eco_splice.py`` put their wiring into the
edited DEF:

.. code-block:: text

   eco_splice: 66212 nets held byte for byte, every section but NETS equal to the start
   eco_splice: 15 nets spliced, 240.2 um of wire on M1 M2 M3 M4 M5

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Wire before (um)
     - Wire after (um)
   * - ``eco_answer_data_12_next`` (new D of ``answer_data[12]``)
     - 2
     - 0
     - 16.09
   * - ``eco_csr_rdata_8_next`` (new D of ``csr_rdata[8]``)
     - 2
     - 0
     - 12.06
   * - other new nets (4)
     - 2 each
     - 0
     - 6.96 together
   * - ``_044963_``, ``_037418_`` (old next states)
     - 2 each
     - 0.19, 0.20
     - 18.65, 13.61
   * - ``_026845_``, ``_037080_``, ``_023654_``, ``_037404_``, ``_037407_``
     - 35, 7, 8, 44, 22
     - 123.4 together
     - 152.8 together
   * - ``spare_30_tie_lo``, ``spare_31_tie_lo``
     - 38, 41
     - 11.06, 10.32
     - 10.28, 9.79

Layers M6 to M9 and the vias above M5 are those of release 2.1, as are the
cells and the fill. The fill step of release 2.1 placed no filler on the ECO
layout, and its checks found no antenna fault and no router marker:

.. code-block:: text

   eco-final: COMPONENTS 134761 ; as in release 2.1

Timing
------

``flow/eco_assemble.tcl`` times the spliced layout on extracted wires in
both modes at SS, TT and FF; the final report then gives the same figures.
The worst slack of every scene is that of release 2.1 within 0.1 ps. At the
changed flops, release 2.1 was timed by the same script on its own layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
     - Release 2.2
   * - ``answer_data[12]`` setup, functional SS
     - 243.4 ps
     - 156.3 ps
   * - ``answer_data[12]`` hold, functional FF
     - 49.6 ps
     - 80.2 ps
   * - ``csr_rdata[8]`` setup, functional SS
     - 5,204.0 ps
     - 5,134.5 ps
   * - ``csr_rdata[8]`` hold, functional FF
     - 52.3 ps
     - 74.5 ps
   * - Worst setup, functional SS / TT / FF
     - 52.9 / 151.4 / 196.9 ps
     - 52.8 / 151.4 / 196.9 ps
   * - Worst hold, functional SS / TT / FF
     - 16.5 / 11.2 / 5.2 ps
     - 16.5 / 11.2 / 5.2 ps

No hold fix was needed, so no spare buffer or delay cell was used.

Sign-off of the frozen start
----------------------------

``signoff/rrm_eco.toml`` keeps ports, pins, pin order, outline, base layers
and clock tree of ``build/rrm/6_final.def``, with M6 to M9 and their vias
frozen. Its goals are 0 cells added, 0 removed and at most 1,324 nets
routed again. Sign-off ran the frozen and slack checks alone, with a copy
of the configuration that names ``design.json``, since
``eco/design.json`` was not yet written (``--only frozen,slack -j 2``, 25
minutes):

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 1492 s
   figures: period_ns=0.937 setup_slack_ns=0.059728 hold_slack_ns=0.004091
   SIGNOFF PARTIAL rrm_eco (not signed off): 2 passed

Every frozen item had 0 changes, M6 to M9 and V6 to V8 one by one among
them, and the figures were 0 cells added, removed, resized and moved, and
15 nets rerouted, the nets of the stage.

Equivalence
-----------

``make -o final eco-equiv`` proved the netlist of the ECO layout equal to
the patched RTL in a minute:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The same netlist against the RTL of release 2.1, with the same job, was
refused, and the first difference named was ``csr_rdata[8]``:

.. code-block:: text

   Found difference for PO: csr_rdata[8] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

The picture
-----------

.. image:: ../doc/images/eco_status.png
   :width: 640
   :alt: The ECO wires in cyan over the grey routing of M2 to M5, with the used spares outlined in yellow

``doc/images/eco_status.png`` (``flow/eco_image.py``, stage ``eco_image``)
shows the ECO wires on M2 to M5 in cyan and the six spares in yellow, from
(2.9, 79.7) to (52.6, 106.6) um. ``spare_30`` is on the left and
``spare_31`` on the right, with the register block's SRAM above.

Bad inputs
----------

.. code-block:: text

   eco-map-bad: refused as expected
   eco_splice: FAIL, net _000001_ is not among the ECO nets but differs from the start
   eco-splice-bad: refused as expected
   eco_assemble: 15 setup or hold slacks under 1000 ps at the changed flops; pad hold with spare HB1 or BUF cells
   eco-timing-bad: refused as expected

The map refuses ``csr_rdata[10]`` as the model of an ``IDENT`` bit, which
reads 0 in ``IDENT``. The splice refuses an edited DEF in which one held net
lost a wire, and the timing of the changed flops refuses the spliced layout
against a floor of 1 ns of slack (``make -o final eco-timing-bad``).

Hand-off views and the timing model
-----------------------------------

``make -o final eco-handoff`` wrote the hand-off views of the ECO layout,
and the views of release 2.1 were written by the same targets from a copy
of its layout in ``build/eco_dev/base21``, so that the shared build folder
was not written. ``make -o final -o handoff
ECO_BASE_VIEWS=build/eco_dev/base21/handoff eco-model-changes`` then
compared the timing models:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs in both
     - Largest change
   * - SS
     - 3,868
     - +51.9 ps, setup of ``csr_addr[3]`` and ``csr_req`` to ``reg_clk``
   * - TT
     - 3,868
     - +32.8 ps
   * - FF
     - 3,868
     - +23.4 ps

No arc was added or removed. At SS, 31 arcs changed by more than 0.5 ps.
The setup arcs of ``csr_addr`` and ``csr_req`` and the minimum period of
``reg_clk`` (+41.1 ps) grew, because those inputs reach ``csr_rdata[8]``
through ``_037407_`` and the spare OAI21 of ``spare_31``, 12 um away. The
other changes are under 2 ps. A model cut off at 300 kB was refused.

Spare check
-----------

The spare check of release 2.1 ran on the ECO layout with
``build/rrm_eco/eco_spares.txt`` as the list of used spares, from a copy of
the committed scripts, because the working tree then held an edit of the
spare settings for a later base layout:

.. code-block:: text

   check_spares: spare_30     12.27    91.43    24     4  aclk dfi_clk1
   check_spares: spare_31     32.17    91.42    24     2  aclk
   check_spares: PASS no stray spares
   check_spares: 3 passed, 0 failed

Every unused spare still has its inputs on its island's ties and drives
nothing.

Own checks
----------

The project's checks and their bad inputs ran on the ECO layout in 4.5
minutes, with the folder and sources of ``eco-checks`` (the targets
``checks checks-bad`` of its second line). All passed, and each bad input
was refused for its own reason:

.. code-block:: text

   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.26% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.5% of 65567 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.561 mW at idle, limit 11.494 mW

Both layouts
------------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - Release 2.1 ``build/rrm/6_final.def``
     - ``46ec79ca90cf26c62b74e75df165b0fe858482778ccad8a54175d73e2505dbe7``
   * - Release 2.1 ``build/rrm/6_final.v``
     - ``90615e0b80ec6403e892825f161498e75d9d147746ab855f28ca5df174f58fd9``
   * - Release 2.2 ``build/rrm_eco/6_final.def``
     - ``7402cc1f0294a7582a3f3d7ae147ea2395a25c3a1a889695ab21f75957f577cb``
   * - Release 2.2 ``build/rrm_eco/6_final.v``
     - ``a1c1f75f913e33152c6a79e8fffc7de5c1f2be706219737b45eb1d332628037f``

The spliced DEF, the ECO stage's DEF and the final DEF of the ECO are the
same file byte for byte. The ECO stages run again in an empty folder
(``make -o final ECO_BUILD=build/eco_dev/repeat eco-route``, 1.8 minutes)
gave the same spliced DEF.

Not run
-------

- The whole sign-off of ``rrm_eco`` (``make eco-signoff-run``), and with
  it ``eco-check-views``, which reads its report. Only frozen and slack ran,
  from a copy of the configuration that names ``design.json``; the bench,
  gate-level, equivalence, crossings, DRC, LVS and the rest are open.
- ``eco-checks`` as one target: its first line, the spare check from the
  working tree, failed on the edited spare settings of a later base layout
  (three flops an island, ``SDFHx1_2`` missing in all 40 islands). The spare
  check passed from the committed scripts, and the other checks ran alone.
- The bench on the patched RTL, which ``eco/rrm_tb.patch`` and
  ``eco/design.json`` describe.
- No hold fix with spare buffers or delay cells was needed, so that path
  of the stage has not run.
