Run 44: release run of releases 2.1 and 2.4
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit ``1e5e848`` with an empty build folder, on 8 threads, and ended with
status 0 after 63 minutes. It built releases 2.1 to 2.4, signed releases
2.1 and 2.4 off side by side against the release bars and the record of
runs 38 and 43, and ran the project's own checks with their bad inputs.

.. code-block:: text

   SIGNOFF PASS rrm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS rrm_ready: 30 passed; not applicable: lock, antenna, levels, faults
   check-idle-power: PASS, standard cells draw 5.625 mW at idle, limit 11.494 mW
   ready-equiv-bad: refused as expected
   ready-map-bad: refused as expected
   ready-timing-bad: refused as expected

Release 2.4's DEF and netlist, and the picture of its changed cells, came
out byte for byte as in run 43:

.. code-block:: text

   b9a380698c7f7648475a1bfab634d9a4da501d13400ba43907bde825be8567c4  build/rrm_ready/6_final.def
   d6da5a3636d2d2213b5abc8ad514b836b095daa33b594130ea2793d3357dc7ed  build/rrm_ready/6_final.v

The clean checkout has no locked files beside it, so ``lock`` had nothing
to compare; ``signoff lock`` in the working tree passed. The two lines
"equiv: FAILED with exit code 2" in the log are the bad inputs of the
proofs of releases 2.3 and 2.4, which their targets count as refused.
``ready-check-views`` and ``ready-handoff-sdc`` were not part of this run;
they passed on the same layout in run 43.
