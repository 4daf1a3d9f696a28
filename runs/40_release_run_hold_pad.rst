Run 40: the release run of the final commit, with the ECO hold-pad trial
=========================================================================

Commit ``6535259`` adds hold padding with spare cells to the ECO flow
(``flow/eco_pad.py``, ``make eco-hold-pad``; the plan, section Metal-only
ECO, Hold and timing) and puts the trial and its bad input among the ECO's
own checks of ``make signoff``. It changes no stage that builds release 2.1
or 2.2: the map's writers moved into functions, and the map and list of
used spares came out equal to run 39's. So the release run was made again,
on the final commit.

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit ``42b777d`` with an empty build folder, and ended with status 0 in
48 minutes: the flow and the ECO about 8 minutes, both sign-offs 33, the
own checks 7. ``.ci/run`` on another clean checkout of the same commit with
an empty ``HOME`` ran beside it and passed its 8 steps in 587 s.

Sign-off
--------

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rrm: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rrm_eco: 31 passed; not applicable: antenna, levels, faults

Both reports read ``"release": true`` with no check left unrun. Setup slack
66.331 ps (release 2.2: 66.277 ps), hold slack 3.929 ps, mutants 86.7% and
85.0% on both levels: the figures of runs 38 and 39.

.. code-block:: text

   940e82c7de500504e4d6e6fe8746bd259142758293c44b320485f2240f52629f  build/rrm/6_final.def
   d24a9a4f71b8fd18280bc81b06753094726cfd44183854ed5032a9a4df74ba54  build/rrm/6_final.v
   db70368ccb7823ac9981077d6df377227b5f29e19aa26ccc13dd404ab363bd66  build/rrm_eco/6_final.def
   f208be6b87ecbae31b4c778796b9af60c5bc0adae6a30c234995a439c09f0177  build/rrm_eco/6_final.v
   e60ab58e0f12a973d6cf798d08afa8ee150a54948c94180f76cac8a6f0dd41d0  build/rrm/6_final.gds
   7be3ceacac86acbc2ed233d113cb04de4c3efaafd9aa1bbba093c46c23735e77  build/rrm_eco/6_final.gds

The DEFs and netlists are those of runs 38 and 39 byte for byte; the GDS
files differ only as far as their headers carry the time of writing (run
39).

Own checks
----------

Every own check of run 39 passed on both layouts with the same lines, and
each refused its bad input; with the hold-pad trial's, 29 refusals in all.

Hold-pad trial
--------------

With a floor of 80 ps, ``eco_pad`` found both changed flip-flops under it
at FF and padded each with the nearest free delay cell:

.. code-block:: text

   eco_pad: u_csr.answer_data[12]$_DFFE_PP_: hold 69.3 ps under the floor of 80 ps, padded with spare_30_HB1xp67_0, 10.1 um away
   eco_pad: u_csr.csr_rdata[8]$_DFFE_PP_: hold 78.2 ps under the floor of 80 ps, padded with spare_31_HB1xp67_0, 9.1 um away
   eco_status: 19 nets to route again, 8 of them new
   eco_route: 0 markers from the router
   eco_splice: 19 nets spliced, 300.7 um of wire on M1 M2 M3 M4 M5
   eco-hold-pad: COMPONENTS 136625 ; as in release 2.1

Slack at the D pins on extracted wires, before and after the pads, in ps:

.. list-table::
   :header-rows: 1

   * - Flip-flop, scene
     - Hold
     - Setup
   * - ``answer_data[12]``, func FF
     - 69.3 to 81.8
     - 540.9 to 527.1
   * - ``answer_data[12]``, func SS
     - 160.9 to 184.2
     - 143.0 to 114.9
   * - ``csr_rdata[8]``, func FF
     - 78.2 to 99.9
     - 5542.7 to 5517.6
   * - ``csr_rdata[8]``, func SS
     - 166.9 to 209.7
     - 5070.9 to 5017.5

Each pad gave 12.5 and 21.7 ps of hold at FF and cost 28.1 and 53.4 ps of
setup at SS. The worst slack of every scene stayed within 1 ps of the
unpadded layout's, and the spare check passed with the two pads on the
used list (``spare_30`` now uses four cells, ``spare_31`` one). The check
refused the unpadded slacks of release 2.2 at the same floor:

.. code-block:: text

   eco_pad: PASS, 2 flops padded with spares meet hold of 80 ps in every scene
   eco-hold-pad-bad: the slacks of release 2.2, without pads, must miss the floor of 80 ps
   eco_pad: FAIL, 3 slacks of the padded layout miss
   eco-hold-pad-bad: refused as expected

A first version of the check read the flop's name from the wrong column of
the spare list and passed every hold; its bad input failed to be refused,
which showed the fault, and it was mended before ``6535259``.

The padded layout is a trial: it was timed with the flow's extraction, not
filled, streamed or signed off, and release 2.2 is built without it.

Hand-off
--------

In the same checkout after the sign-off, ``make check-views
check-views-bad model-changes eco-check-views eco-model-changes`` ran and
ended with status 0. The views of both releases read back at SS, TT and
FF, each check refused its bad input, and the largest changes of the
timing model are those of run 39:

.. code-block:: text

   model-changes: SS 160.40  TT 98.74  FF 70.14     (2.1 against 2.0)
   eco-model-changes: SS 137.84  TT 86.25  FF 59.07 (2.2 against 2.1)

Not run in this run
-------------------

As in run 39: sign-off's DRC drew its sample of windows, and no full-die
DRC ran. The layout pictures are run 38's, as the layouts are the same.
