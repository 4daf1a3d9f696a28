Run 14: three loaded entries a queue
====================================

The order queues now hold three bursts in registers and keep up to two
loads in flight, so one ID with 2-beat bursts gets a new head every second
cycle. Before the change the bench run ``single_id`` gave 66.67% (4,000
beats in 6,000 cycles, every lost cycle with a deliverable beat waiting),
and after it 100.00%. The outline is the frozen one, and the flow is that
of run 13 otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Synthesised cells
     - 44,705
     - 51,835
   * - Flip-flops
     - 11,308
     - 12,908
   * - Utilisation at the floorplan
     - 53.6%
     - 58.3%
   * - Placed cells, taps left out
     - 49,597
     - 57,657
   * - Global route overflow
     - 0
     - 0 (M4 the fullest at 48.6%)
   * - Setup slack at SS, flow
     - 18.9 ps
     - 29.1 ps
   * - Hold slack at FF, flow
     - 14.9 ps
     - 12.0 ps
   * - Router markers
     - 0
     - 0
   * - Hold buffers
     - 4,137 (4.11%)
     - 4,616 (3.79%)

The synthesis estimate met the 937 ps clock with 3 ps to spare, as before,
and the placed design closed at every stage. The layout routed without
overflow at 67% placement density after repair.

Of the hold buffers, 996 came from the repair after global routing, which
was called for five ends under the 5 ps margin (worst 3.7 ps) and lifted
the worst end to 16 ps. The repair also pads ends that already meet the
margin. That led to run 15.

The shift-mode insertion at SS was still 408 to 415 ps, so the clock
check failed as in run 13.
