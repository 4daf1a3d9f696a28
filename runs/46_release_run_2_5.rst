Run 46: release run of releases 2.1 and 2.5
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit ``1d7ef83`` with an empty build folder, on 8 threads, and ended with
status 0 after 94 minutes. It built releases 2.1 to 2.5, signed releases
2.1 and 2.5 off side by side against the release bars and the record of
runs 38 and 45, and ran the project's own checks with their bad inputs on
releases 2.1, 2.4 and 2.5, with the read-back of release 2.5's hand-off
views and the changes of its timing model.

.. code-block:: text

   SIGNOFF PASS rrm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS rrm_load: 30 passed; not applicable: lock, antenna, levels, faults
   check-idle-power: PASS, standard cells draw 5.855 mW at idle, limit 11.494 mW
   check_hold_buffers: PASS, hold buffers take 0.21% of the standard-cell area, limit 1.00%
   check-views: passed
   load-equiv-bad: refused as expected
   load-handoff-sdc: the SDC of release 2.2 was refused as expected

Release 2.5's DEF and netlist came out byte for byte as in run 45:

.. code-block:: text

   ece9e402207c0fbe7b30e7f87b1aacff015ad54833f209b14f01d48244ccfe43  build/rrm_load/6_final.def
   97084f233affe04e6140f60d5c394000383ce05b616cabc5e6c762611b5451ab  build/rrm_load/6_final.v

The clean checkout has no locked files beside it, so ``lock`` had nothing
to compare; ``signoff lock`` in the working tree passed. The three lines
"equiv: FAILED with exit code 2" in the log are the bad inputs of the
proofs of releases 2.3, 2.4 and 2.5, which their targets count as refused.
An exit code of 2 is the checker's "no answer", not a refutation, so these
bad inputs show that the proof does not pass, not where it fails.
``make model`` is not part of this run; it passed in run 45.
