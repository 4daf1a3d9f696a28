Run 26: the gated RTL, its equivalence with release 1.1, and its tests
======================================================================

The RTL of release 2.0 (commits ``4508b9f`` and ``3c2fab3``) puts 243
clock gates in front of the register banks that load rarely (the plan,
section Clock gating). This run synthesised it, proved it equal to the
release 1.1 RTL, and ran the locked bench, coverage and mutants on it.

Synthesis keeps every register and every instantiated gate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 RTL (``c3db75d`` with its patch)
     - Release 2.0 RTL (``3c2fab3``)
   * - Cells, macros included
     - 51,876
     - 58,378
   * - Area, macros included (um2)
     - 12,356.8
     - 13,019.6
   * - Flip-flops
     - 12,911
     - 12,911
   * - Clock gates (``ICGx4``)
     - 0
     - 243, with 10,861 flip-flops behind them

The 6,500 new cells (``make equiv-rtl`` synthesises both) are mostly the comparisons that stop empty queue
entries, about 4,700 gates, and the decodes of the tracker row enables.

``make equiv-rtl`` synthesises both releases with every register kept,
proves the two netlists equal register by register with the gates taken as
enables, and proves each netlist equal to its own RTL. It passed in 82 s,
with ``scan_en`` and ``test_mode`` held at 0. The equivalence checker's
own verdict is kept in ``tools/excerpts.rst``, and the target ended with:

.. code-block:: text

   equiv-rtl: passed, the RTL equals release 1.1 register by register

``make equiv-rtl-bad`` takes ``retire_valid`` out of the enable of the free
list gate and is refused at ``u_desc_ingest.free_q``: a context that
retires while no descriptor is held is not freed. With ``test_mode`` left
free as well, 628 points differ when ``test_mode`` is 1 and ``aresetn`` is
0, because the registers then reset straight from the port while the gates
open on the synchroniser stage. That mode is not one of the block's two
modes, and ``scan_en`` opens every gate in shift mode.

``signoff run signoff/rrm.toml --only design,bench,coverage,mutants``:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 116 s
   FAIL  mutants      1 of 2 items passed, 556 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Lines are covered to 99.66% and branches to 96.43%. Six of the eight
branches not reached are the ``else`` of a data enable inside a gated
block, which the gate's own enable already covers (the bypass stages, the
hand-off fields, the skid entries), and the other two are the scan side of
the root muxes and reset synchronisers.

At first the mutant proofs tried no survivor, because the tracker rows,
links, skid entries, freed slots and counters were unpacked arrays whose
elements now sit behind different gates, and Yosys read each as a memory
with several write clocks (``Cannot find the model for subcircuit
$mem_v2``). As packed arrays (``3c2fab3``) they are read as flip-flops, and
the proofs ran. Each found the survivor's change observable from some
state, so none was replaced. The control draw catches 14 of 20 (70%, the
bar), and the whole draw 25 of 30, one short of the bar of 26:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run catches it
   * - 5 (all)
     - ``u_ingress0.reset_sample`` inverted
     - Survived in release 1.1 too
   * - 8 (all)
     - Test enable inverted at one queue gate
     - The gate is then always open, which costs power only
   * - 18 (all)
     - Bit 1 of ``beat_q`` inverted in the head enable of queue 4
     - An empty head always holds beat 0, so only unreached states differ
   * - 24 (all)
     - ``!keep_head`` stuck at 1 in the next-entry select of queue 9
     - A third entry is never valid while the next one is empty
   * - 29 (all)
     - Lost bit 0 of queue 4's next entry stuck at 0
     - No run resets DFI channel 0 while a burst waits in a next entry
   * - 94 (control)
     - ``alloc_burst.beats == 0`` stuck at 1 in the head enable of queue 2
     - An empty head's last flag always matches the new word
   * - 95 (control)
     - Bit 1 of ``beat_next_q`` stuck at 0 in queue 1's look-ahead
     - No run reaches that look-ahead with a mixed map on that queue
   * - 101, 102 (control)
     - Slice read address and read word loads
     - Survived in release 1.1 too

The testbench is locked for release 2.0, so the survivors stand, and the
whole draw's miss is listed in ``signoff/pending``.
