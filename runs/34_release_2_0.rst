Run 34: the record and release runs of release 2.0
===================================================

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``cf9ddf6`` (the bench runs of run 33) with an empty build folder and an
empty ``HOME``. The flow took 11 minutes from synthesis to GDS and rebuilt
the layout of runs 30 and 32 byte for byte:

.. code-block:: text

   40d85960747201b087f997a362e4bef5bea2214d0e97d44a7850bafa3ed48ec8  build/rrm/6_final.def
   8488ce504bfb40010f00abfb15b2223398493feaaf470a4388052e8427cebf72  build/rrm/6_final.v

The sign-off took 78 minutes, with a release run beside it:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4300 s
   PASS  mutants      2 of 2 items passed, 4663 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutants: 26 of 30 caught over all modules (86.7%, at least 85%) and 16
of 20 in control logic (80%, at least 70%). The run wrote
``runs/signoff.csv`` with the same 23 figures as run 32.

The project's own checks then ran in the same checkout, passed, and each
refused its bad input:

.. code-block:: text

   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.23% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.0% of 64562 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.134 mW at idle, limit 11.494 mW

``make equiv-rtl`` stopped at once: ``tests/cases/release_1_1_rtl.patch``,
which turns the committed RTL and ``design.json`` into release 1.1's, still
held the old bench runs and no longer applied. ``f176279`` writes it again
with ``make release-1-1-patch``; ``make equiv-rtl`` then proved the RTL
equal to release 1.1's, register by register with the gates taken as
enables, and ``make equiv-rtl-bad`` was refused at
``u_desc_ingest.free_q``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran from a clean checkout of
``8f21d45``, which adds the patch of ``f176279`` and documents to the
record run's commit, with an empty build folder and an empty ``HOME``. The
flow rebuilt the same layout byte for byte (the hashes above) in 15
minutes, and the sign-off took 71 minutes with the continuous-integration
run beside it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4235 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every figure within 2% of ``runs/signoff.csv``
(each equal). The project's own checks passed in the same run, each
refused its bad input, and the RTL was proved equal to release 1.1's:

.. code-block:: text

   check-clocks: PASS in both modes at SS, TT and FF
   check_hold_buffers: PASS, hold buffers take 0.23% of the standard-cell area, limit 1.00%
   check_vt: PASS, SLVT share 2.0% of 64562 cells, limit 32%
   xcheck: PASS, 8 control outputs known for 172 aclk cycles after reset
   scan: PASS, all 16 chains shift
   check-idle-power: PASS, standard cells draw 5.134 mW at idle, limit 11.494 mW
   equiv-rtl: passed, the RTL equals release 1.1 register by register
   equiv-rtl-bad: refused as expected

An earlier release run from a clean checkout of ``63457ca``, beside the
record run and with the patch not yet written again, gave the same
``SIGNOFF PASS rrm: 30 passed`` and the same own checks, and stopped at
``make equiv-rtl`` as the record run did.

``.ci/run`` passed on a shallow clone of ``8f21d45`` with an empty
``HOME``, 7 of 7 steps in 22 minutes.

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures come from its layout, rebuilt from ``c3db75d`` and
measured with the same checks (runs 24, 25 and 33; hold buffer classes
from run 22, on the layout of release 1.0 that release 1.1 keeps, with two
more buffers). Release 2.0's come from the record run above, and the hold
classes from run 33 on the same layout. Power is sign-off's, at TT, on the
workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Standard-cell power on the workload
     - 27.612 mW
     - 14.733 mW (-46.6%)
   * - of which clock
     - 6.766 mW
     - 3.814 mW
   * - of which sequential
     - 17.071 mW
     - 6.800 mW
   * - of which combinational
     - 3.775 mW
     - 4.119 mW
   * - Leakage
     - 0.025 mW
     - 0.029 mW
   * - Macros (estimate)
     - 21.662 mW
     - 21.794 mW
   * - ``power_mw``, whole block
     - 49.274 mW
     - 36.527 mW
   * - Standard-cell power at idle (own check)
     - 22.989 mW
     - 5.134 mW (-77.7%)
   * - Hold buffers
     - 2,575, 2.19%
     - 287, 0.23%
   * - of which channel inputs
     - 2,473
     - 0
   * - of which other ports
     - (in the port class)
     - 106
   * - of which scan hops
     - 87
     - 109
   * - of which crossings
     - 13
     - 72
   * - Setup slack, functional, SS / TT / FF
     - 32.2 ps at SS (worst)
     - 51.2 / 155.0 / 198.3 ps
   * - Hold slack, both modes, SS / TT / FF
     - 4.2 ps at FF (worst)
     - 12.1 / 10.3 / 5.0 ps
   * - Gating checks, both modes, SS / TT / FF
     - no gates
     - met at every corner in sign-off's ``slack``
   * - Latest late arrival, func SS / TT / FF (own check)
     - 295.4 / 222.5 / 180.7 ps
     - 307.7 / 228.2 / 185.2 ps
   * - Latest late arrival, shift SS / TT / FF
     - 331.3 / 250.3 / 204.2 ps
     - 331.6 / 244.4 / 197.3 ps
   * - Largest skew of a tree, func SS / TT / FF
     - 39.9 / 37.8 / 36.6 ps
     - 43.5 / 33.6 / 28.4 ps
   * - Largest skew of a tree, shift SS / TT / FF
     - 39.9 / 37.7 / 36.6 ps
     - 43.6 / 33.6 / 28.4 ps
   * - Clock gates
     - 0
     - 243, in front of 10,861 of 12,911 flip-flops
   * - Placed cells
     - 60,431
     - 64,571
   * - Synthesised cells
     - 51,867
     - 58,369
   * - Standard-cell area
     - 9,448 um2
     - 9,979 um2
   * - Wire length
     - 505,282 um
     - 609,810 um
   * - Static drop, worst rail
     - 1.10%
     - 0.88%
   * - SLVT share
     - 1.8%
     - 2.0%

The standard cells' power falls because the sequential share falls from
17.1 to 6.8 mW: the gated banks no longer clock on every edge. The clock
tree itself draws less too, since 243 gates stop most of the leaf nets.
The combinational share rises by 0.3 mW with the comparisons that keep the
empty queue entries from loading. The skew of each tree is the spread of
late arrivals at its registers, with each tree's own figures in run 33
(release 1.1) and in ``build/checks/logs/check_clocks_*.log`` of this run.

.. image:: ../doc/images/routed.png
   :width: 480
   :alt: Routed layout of rrm release 2.0 (runs 30, 32 and 34)
