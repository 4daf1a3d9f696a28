Run 42: the release run of release 2.3
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit ``9308bfe`` with an empty build folder. It built releases 2.1, 2.2
and 2.3, signed off releases 2.1 and 2.3 side by side against the release
bars and the record of runs 38 and 41, and ran the project's own checks on
both layouts with their bad inputs, the bad inputs of release 2.2's ECO
stages, the equivalence of release 2.3's netlist with its patched RTL and
the equivalence of the RTL with release 1.1. ``.ci/run`` on another clean
checkout of the same commit, with an empty ``HOME``, passed its 8 steps in
846 s beside it.

Sign-off
--------

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rrm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rrm_bypass: 30 passed; not applicable: lock, antenna, levels, faults

Both reports read ``"release": true`` with no check left unrun. The run
ended with status 0 in 3,956 s (66 minutes). The clean checkout stood
where no locked files lie beside it, so ``lock`` had nothing to compare;
``signoff lock`` in the working tree at the same commit passed, with 0 of
16 locked files missing or changed, and run 41's record run passed
``lock`` too. Setup slack 66.331 ps (release 2.1) and 65.569 ps (release
2.3), hold slack 3.929 and 3.934 ps, mutants 86.7% and 85.0% on both:
the figures of runs 38 and 41.

The layouts
-----------

.. code-block:: text

   940e82c7de500504e4d6e6fe8746bd259142758293c44b320485f2240f52629f  build/rrm/6_final.def         (2.1)
   d24a9a4f71b8fd18280bc81b06753094726cfd44183854ed5032a9a4df74ba54  build/rrm/6_final.v           (2.1)
   db70368ccb7823ac9981077d6df377227b5f29e19aa26ccc13dd404ab363bd66  build/rrm_eco/6_final.def     (2.2)
   f208be6b87ecbae31b4c778796b9af60c5bc0adae6a30c234995a439c09f0177  build/rrm_eco/6_final.v       (2.2)
   dd2ae93a6099c9229eb1cbaf59b4220de4441f04b5c824cf98baa6ba8eaace8d  build/rrm_bypass/6_final.def  (2.3)
   37a12e6cbdfec08abd97c7a0e77cb64d6e2d2a8860383cbb2fcf7df6ff38d857  build/rrm_bypass/6_final.v    (2.3)

Releases 2.1 and 2.2 are those of runs 38 to 40 byte for byte, and
release 2.3 is the layout of run 41's record run byte for byte.

Own checks
----------

Every own check passed on both layouts, and each of the 31 bad inputs
was refused, those of release 2.2's ECO stages and of release 2.3's map,
timing gate and proof among them:

.. code-block:: text

   check-clocks: PASS in both modes at SS, TT and FF                                (2.1 and 2.3)
   check_hold_buffers: PASS, hold buffers take 0.40% of the standard-cell area, limit 1.00%   (2.3)
   check_vt: PASS, SLVT share 2.6% of 66115 cells, limit 32%                        (2.3)
   scan: PASS, all 16 chains shift                                                  (2.1 and 2.3)
   check-idle-power: PASS, standard cells draw 5.622 mW at idle, limit 11.494 mW    (2.3)
   equiv: passed                                                                    (2.3 against its patched RTL)
   equiv-rtl: passed, the RTL equals release 1.1 register by register
   bypass-equiv-bad: refused as expected

After the run, ``make bypass-check-views bypass-handoff-sdc`` in the same
checkout read the hand-off views of release 2.3 back and checked its
functional SDC:

.. code-block:: text

   check_views: PASS func setup: sign-off 65.6, flow constraints 54.4 (-11.1, allowed 18.7), hand-off constraints 45.2 (-20.4)
   check_views: PASS func hold: sign-off 3.9, flow constraints 5.2 (+1.3, allowed 18.7), hand-off constraints 5.2 (+1.3)
   check-views: passed
   check-views-bad: refused as expected
   bypass-handoff-sdc: no hand-off exception in the functional SDC of any corner
   bypass-handoff-sdc: the SDC of release 2.2 was refused as expected

The first two lines are those of SS and FF. Nothing in this run was left
out; the DRC deck checked its sample of 50 of the die's 247 windows, as
in every run.
