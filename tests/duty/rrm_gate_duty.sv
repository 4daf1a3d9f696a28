// Enable duty of every clock gate of rrm

`timescale 1ns / 1ps

// A counter is bound into each instance of rrm_clock_gate. On each rising edge of the gate's clock
// inside the window, it counts the cycle, and the enable that the gate's latch holds for it: the
// value just before the edge, since every enable comes from registers or ports. The window is the
// signal active of a top module rrm_duty_window, which the run's own file gives. At the end of the
// run each counter prints a line for scripts/gate_duty.py: its path, the cycles in the window,
// those with the enable high and those with it unknown, and the clock period in ps.
module rrm_gate_duty (
  input logic clock,
  input logic enable
);

  longint  cycles = 0;
  longint  enabled = 0;
  longint  unknown = 0;
  realtime last = 0.0;
  realtime period = 0.0;

  always @(posedge clock) begin
    if (rrm_duty_window.active) begin
      cycles++;
      if (enable === 1'b1) enabled++;
      else if (enable !== 1'b0) unknown++;
    end
    period = $realtime - last;
    last = $realtime;
  end

  final $display("DUTY %m %0d %0d %0d %0.0f", cycles, enabled, unknown, period * 1000.0);

endmodule

bind rrm_clock_gate rrm_gate_duty u_duty (.clock(clock), .enable(enable));
