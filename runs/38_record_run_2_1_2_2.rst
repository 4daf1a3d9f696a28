Run 38: the record run of releases 2.1 and 2.2
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``e31ab9e`` with an empty build folder. It built release 2.1 from
synthesis to GDS, then the ECO of release 2.2 on that routed layout, and
signed off both levels side by side (``signoff/rrm.toml`` and
``signoff/rrm_eco.toml``, four jobs each). The flow and the ECO took 23
minutes, both sign-offs about 80, and the own checks ran after them. The
final layouts:

.. code-block:: text

   940e82c7de500504e4d6e6fe8746bd259142758293c44b320485f2240f52629f  build/rrm/6_final.def
   d24a9a4f71b8fd18280bc81b06753094726cfd44183854ed5032a9a4df74ba54  build/rrm/6_final.v
   52053638ddd04e2078d97620178ed3d078fd2d4735436c88ad26b4ddb8f799af  build/rrm/6_final.gds
   db70368ccb7823ac9981077d6df377227b5f29e19aa26ccc13dd404ab363bd66  build/rrm_eco/6_final.def
   f208be6b87ecbae31b4c778796b9af60c5bc0adae6a30c234995a439c09f0177  build/rrm_eco/6_final.v
   0976114098f8aff4d85fcf2cb4b2bc333b29f912c5ddef8f2096208c1bcdbf47  build/rrm_eco/6_final.gds

Sign-off
--------

.. code-block:: text

   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrm: 29 passed; not applicable: frozen, antenna, levels, faults, record

   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrm_eco: 30 passed; not applicable: antenna, levels, faults, record

``lock`` passed in both. On release 2.2 ``frozen`` passed with no change
to ports, pins, pin order, outline, base layers, clock tree, or the wires
and vias of M6, V6, M7, V7, M8, V8 and M9, and the goals read 0 cells
added, 0 removed and 16 nets routed again (the configuration of this run
held them to 1,324; commit ``eff3bd7`` sets the goal to 1,333, 2% of the
66,669 nets). The equivalence check proved the ECO netlist equal to the
patched RTL, resynthesised: every output, register next state, clock,
reset and macro input. Mutants: 26 of 30 over all modules and 17 of 20 in
control logic on both levels, at or over the bars of 85% and 70%.
``runs/signoff.csv`` holds the rows of both.

Worst paths, from sign-off's ``slack`` on release 2.1 (release 2.2 gives
the same paths within 0.1 ps; output checks apart):

.. code-block:: text

   setup/func/SS   66.3 ps  u_desc_ingest.free_q[61]$_DFFE_PP_/QN to u_desc_ingest.pick_q[1]$_DFF_P_/D
   setup/func/FF  199.7 ps  axi_rready to u_output.read_q[1]$_DFFE_PP_/D
   hold/func/SS     9.9 ps  u_desc_ingest.map_q[16]$_DFFE_PP_/QN to u_context_store.u_ram/wdata[30]
   hold/func/FF     3.9 ps  u_queues.g_queue[1].next_q[6]$_DFF_P_/QN to u_queues.g_queue[1].head_q[17]$_DFF_P_/SI
   setup/shift/SS 5647.4 ps scan_in[14] to u_ingress1.capture_data[1]$_DFF_P_/SI
   setup/shift/FF 5832.7 ps scan_in[14] to u_ingress1.capture_data[1]$_DFF_P_/SI
   hold/shift/SS    9.9 ps  u_desc_ingest.map_q[16]$_DFFE_PP_/QN to u_context_store.u_ram/wdata[30]
   hold/shift/FF    3.9 ps  u_queues.g_queue[1].next_q[6]$_DFF_P_/QN to u_queues.g_queue[1].head_q[17]$_DFF_P_/SI

Release 2.2 reads 66.3 ps for the first line (66.277 against 66.331 ps)
and the same hold paths and figures.

Own checks
----------

Both layouts passed the project's checks in the same run, and each check
refused its bad input:

.. code-block:: text

   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.39% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.4% of 66015 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.620 mW at idle, limit 11.494 mW
   check_spares: PASS reach: every standard cell within 14.0 um of an island, limit 20 um
   check_spares: PASS spare area 135.3 um2, 1.33% of 10155.5 um2 of standard cells, within 1.0 to 2.0%
   check_spares: spare leakage 1.14 uW of 29.61 uW for all cells at TT, spare power 30.22 uW with no activity set
   eco-equiv: the ECO netlist of 6_5_eco proved equal to the patched RTL
   eco-map-bad, eco-splice-bad, eco-timing-bad: refused as expected

On release 2.2 the spare check ran with the list of the six used spares,
held every other spare to its ties and chain, and passed. ``make
equiv-rtl`` stopped at once in this run: ``tests/cases/release_1_1_rtl.patch``
still held the bench list of release 2.0 and no longer applied.
``c8d82f7`` writes it again with ``make release-1-1-patch``; in the same
checkout at ``86d3d48`` ``make equiv-rtl`` then proved the RTL equal to
release 1.1's, register by register with the gates as enables, and
``make equiv-rtl-bad`` was refused.

Release 2.1 against release 2.0
-------------------------------

Release 2.0's figures are run 34's, from the same checks. Power is
sign-off's, at TT, on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 34)
     - Release 2.1 (this run)
   * - Placed cells (flow), of them spare
     - 64,571
     - 66,015, 1,000
   * - Standard-cell area (flow)
     - 9,979 um2
     - 10,155.5 um2, spares 135.3 um2 (1.33%)
   * - Leakage at TT, all cells and spares (spare check)
     - 0.029 mW (sign-off)
     - 29.61 uW, spares 1.14 uW (3.9%); 0.033 mW in sign-off
   * - Standard-cell power on the workload
     - 14.733 mW
     - 15.254 mW
   * - of which clock, sequential, combinational
     - 3.814, 6.800, 4.119 mW
     - 4.139, 6.948, 4.167 mW
   * - Standard-cell power at idle (own check)
     - 5.134 mW
     - 5.620 mW
   * - Hold buffers (own check)
     - 287, 0.23%
     - 497, 0.39%: scan 331, ports 92, crossings 74
   * - Setup slack, func SS / TT / FF (sign-off)
     - 51.2 / 155.0 / 198.3 ps
     - 66.3 / 157.5 / 199.7 ps
   * - Hold slack, both modes, SS / TT / FF
     - 12.1 / 10.3 / 5.0 ps
     - 9.9 / 9.1 / 3.9 ps
   * - Latest late arrival, func SS / TT / FF (own check)
     - 307.7 / 228.2 / 185.2 ps
     - 318.1 / 240.5 / 197.9 ps
   * - Latest late arrival, shift SS / TT / FF
     - 331.6 / 244.4 / 197.3 ps
     - 341.4 / 256.1 / 209.5 ps
   * - Largest skew of a tree, func SS / TT / FF
     - 43.5 / 33.6 / 28.4 ps
     - 43.7 / 38.3 / 37.8 ps
   * - Largest skew of a tree, shift SS / TT / FF
     - 43.6 / 33.6 / 28.4 ps
     - 43.7 / 38.2 / 37.8 ps
   * - Wire length
     - 609,810 um
     - 611,818 um
   * - Static drop, worst rail
     - 0.88%
     - 0.88%
   * - SLVT share
     - 2.0%
     - 2.4%

Every target of release 2.0 holds at its limit. The power rises by
0.52 mW, mostly the 120 spare flops, which clock on every edge on
ungated leaves (the spare check estimates 30 uW for the spares with no
activity set), and the clock tree that now reaches them. The skew of each
tree is the spread of late arrivals at its registers. The shift insertion
delay of ``aclk`` at SS, 341.4 ps, is the figure closest to its limit of
350 ps.

Release 2.2: the ECO
--------------------

.. code-block:: text

   eco_map: u_csr.answer_data\[12\]$_DFFE_PP_: spare_30_NOR3x1_0 spare_30_NOR2x1_0 spare_30_INVx1_0 in spare_30, 10.5 um from the cone
   eco_map: u_csr.csr_rdata\[8\]$_DFFE_PP_: spare_32_NOR3x1_0 spare_32_NOR2x1_0 spare_32_INVx1_0 in spare_32, 13.0 um from the cone
   eco_status: 16 nets to route again, 6 of them new
   eco_splice: 66659 nets held byte for byte, every section but NETS equal to the start
   eco_splice: 16 nets spliced, 281.0 um of wire on M1 M2 M3 M4 M5
   eco-final: COMPONENTS 136625 ; as in release 2.1

Six spares of two islands were used, three gates each; no hold buffer was
needed. The slack at the two changed flip-flops, on extracted wires:

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Setup, func SS / TT / FF
     - Hold, func SS / TT / FF
   * - ``u_csr.answer_data[12]``
     - 143.0 / 401.8 / 540.9 ps
     - 160.9 / 102.7 / 69.3 ps
   * - ``u_csr.csr_rdata[8]``
     - 5070.9 / 5380.6 / 5542.7 ps
     - 166.9 / 110.8 / 78.2 ps

The worst slack of every scene is that of release 2.1 within 0.2 ps.
Standard-cell power on the workload is 15.254 mW, 0.7 uW over release 2.1.
After release 2.2, 40 islands hold 994 unused spares: ``spare_30`` and
``spare_32`` have lost one ``NOR3x1``, one ``NOR2x1`` and one ``INVx1``
each, and every spare flop is free.

.. image:: ../doc/images/eco_status.png
   :width: 480
   :alt: The ECO region of release 2.2 with the used spares outlined (run 38)

Not run in this run
-------------------

The release run (``--release``) was not part of this run; run 39 made it
from a clean checkout of ``f9c0030``.

Hand-off
--------

In the same checkout after the sign-off, ``make check-views``, ``make
model-changes``, ``make eco-check-views`` and ``make eco-model-changes``
ran and passed; each view check and each model comparison refused its bad
input (a shifted arc, a model cut off at 300 kB). The scan chain file of
release 2.1 lists the spare flops in their chains. Largest change of a
table value in the timing model, with 3,868 arcs in both models each time:

.. code-block:: text

   model-changes: SS 160.40  TT 98.74  FF 70.14     (2.1 against 2.0)
   eco-model-changes: SS 137.84  TT 86.25  FF 59.07 (2.2 against 2.1)

Which arc gives the change of release 2.2, large for 16 rerouted nets, was
not read in this run; run 39 traces it to the setup of ``csr_addr`` through
the new ``IDENT`` term.
