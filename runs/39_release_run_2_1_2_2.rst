Run 39: the release run of releases 2.1 and 2.2
===============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit ``f9c0030`` with an empty build folder. It built release 2.1 from
synthesis to GDS, then the ECO of release 2.2 on that routed layout, signed
off both levels side by side (``signoff/rrm.toml`` and
``signoff/rrm_eco.toml``, four jobs each) against the release bars and the
figures of run 38 in ``runs/signoff.csv``, and then ran the project's own
checks on both layouts. The whole command took 54 minutes and ended with
status 0: the flow and the ECO 8 minutes, both sign-offs 39, the own checks
7. A continuous-integration run (``.ci/run`` on another clean checkout of
the same commit, with an empty ``HOME``) ran beside it for its first 10
minutes.

Sign-off
--------

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  frozen       13 of 13 items passed, 190 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rrm_eco: 31 passed; not applicable: antenna, levels, faults

Both reports read ``"release": true`` and an empty list of checks not run.
The record check compared every figure with run 38's row and passed. The
figures are run 38's: setup slack 66.331 ps (release 2.2: 66.277 ps) and
hold slack 3.929 ps, both at their worst scene; standard-cell power 15.254
mW; mutants caught 86.7% over all modules (26 of 30) and 85.0% in control
logic (17 of 20) on both levels, with the same seven survivors; on release
2.2 cells added 0, removed 0, nets rerouted 16. The worst paths of each
mode at SS and FF are those of run 38.

The final layouts
-----------------

.. code-block:: text

   940e82c7de500504e4d6e6fe8746bd259142758293c44b320485f2240f52629f  build/rrm/6_final.def
   d24a9a4f71b8fd18280bc81b06753094726cfd44183854ed5032a9a4df74ba54  build/rrm/6_final.v
   5183d7ef03da6586bf48360c76b7eff05c016f53be60f57123159d8ef6abd303  build/rrm/6_final.gds
   db70368ccb7823ac9981077d6df377227b5f29e19aa26ccc13dd404ab363bd66  build/rrm_eco/6_final.def
   f208be6b87ecbae31b4c778796b9af60c5bc0adae6a30c234995a439c09f0177  build/rrm_eco/6_final.v
   f274a4eea4eb651400b80c757959131b613c3de90d82ddb1245a51b566f47abd  build/rrm_eco/6_final.gds

Both DEFs and both netlists are byte for byte those of run 38. The GDS
files are not: each holds the time it was written in its library and
structure headers (16:44:27 and 16:46:29 here), so its hash changes with
every build. Their contents were not compared with run 38's, whose files
were no longer at hand; the DEFs they are streamed from are equal.

Own checks
----------

Each passed on both layouts, and each refused its bad input (28 refusals
in all):

.. code-block:: text

   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.39% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.4% of 66015 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.620 mW at idle, limit 11.494 mW
   check_spares: PASS no stray spares
   check_spares: PASS reach: every standard cell within 14.0 um of an island, limit 20 um
   check_spares: PASS spare area 135.3 um2, 1.33% of 10155.5 um2 of standard cells, within 1.0 to 2.0%
   equiv-rtl: passed, the RTL equals release 1.1 register by register
   equiv: passed                         (eco-equiv: the ECO netlist against the patched RTL)
   eco-map-bad, eco-splice-bad, eco-timing-bad: refused as expected

Hand-off
--------

In the same checkout after the sign-off, ``make check-views
check-views-bad model-changes eco-check-views eco-model-changes`` ran and
ended with status 0. Release 2.0's views were built from ``a578d3b`` by
the rule that ``model-changes`` uses. The abstract, the GDS and the timing
model of each release read back, and the model matched the netlist and
SPEF at SS, TT and FF; each check refused its bad input. The largest table
changes are run 38's to the hundredth of a picosecond:

.. code-block:: text

   model-changes: SS 160.40  TT 98.74  FF 70.14     (2.1 against 2.0)
   eco-model-changes: SS 137.84  TT 86.25  FF 59.07 (2.2 against 2.1)

Release 2.1 against 2.0: the setup of ``dfi_rst0_n`` to ``aclk`` grows by
160.4 ps at SS, and the output transitions of ``axi_rlast``, ``axi_rdata``,
``axi_rid`` and the descriptor outputs fall by up to 159.2 ps; 3,707 of the
3,868 arcs move by more than 0.5 ps with the new layout.

Release 2.2 against 2.1 moves 33 arcs by more than 0.5 ps at SS, 27 of
them at the register port (the other six are of ``ch1_data[187]`` and
``axi_rdata[217]``, under 2.4 ps):

.. code-block:: text

   +137.84  csr_addr[0] reg_clk setup_rising rise_constraint
   +135.99  csr_addr[4] reg_clk setup_rising rise_constraint
    +96.17  csr_req reg_clk setup_rising rise_constraint
    +86.25  reg_clk reg_clk minimum_period rise_constraint
    -10.27  csr_addr[4] reg_clk hold_rising rise_constraint
     +2.34  ch1_data[187] dfi_clk1 setup_rising rise_constraint

Every point of the ``csr_addr[0]`` table grows by 137.8 ps (360.92 to
498.75 ps at the first point). The cause is the new term of ``IDENT`` bit
8. Timed at SS with the hand-off SPEF and the functional constraints,
the worst path from ``csr_addr[0]`` ends at ``u_csr.csr_rdata[3]`` in
release 2.1 and at ``u_csr.csr_rdata[8]`` in release 2.2, where the
existing ``AO32x1`` now drives 13 um of wire into two spares of
``spare_32``:

.. code-block:: text

   release 2.1  csr_addr[0] to u_csr.csr_rdata[3]  arrival 4633.5 ps  slack 5587.3 ps
   release 2.2  csr_addr[0] to u_csr.csr_rdata[8]  arrival 4727.4 ps  slack 5486.6 ps
         4.9   83.7   94.6 4661.6 ^ _082649_/Y (AO32x1_ASAP7_75t_R)
         0.9   31.6   28.0 4689.6 v spare_32_NOR2x1_0/Y (NOR2x1_ASAP7_75t_L)
         4.4   58.8   36.0 4725.6 ^ spare_32_INVx1_0/Y (INVx1_ASAP7_75t_L)

The same term sets ``reg_clk``'s minimum period: its worst register path
(``u_csr.port_state[1]`` to ``u_csr.csr_rdata[8]``) arrives at 1,012.0 ps
against 932.5 ps before, and the model's minimum period grows from 671.3 to
757.6 ps. ``reg_clk`` runs at 10 ns, so every path keeps over 5 ns of
slack. The integration notes, section
Release 2.2, tell integrators of it.

These two timing reports came from a session of their own on the routed
databases (the SS Liberty, the hand-off SPEF, ``constraints/rrm_func.sdc``
with propagated clocks, ``report_checks``); that script was not committed.

Continuous integration
----------------------

``.ci/run`` on a clean checkout of ``f9c0030`` with an empty ``HOME``
passed every step in 608 s:

.. code-block:: text

   ci: sign-off of lock, design, bench, coverage and mutants passed in 158 s
   ci: early sign-off of the placed design passed in 324 s
   ci: 8 passed, 0 failed

Not run in this run
-------------------

Sign-off's DRC drew its sample of windows, as in every run; a full-die
DRC was not run. Hold padding with spare cells in the ECO stage stays
untried, since release 2.2 needed none. The layout pictures are run 38's:
the layouts are the same.
