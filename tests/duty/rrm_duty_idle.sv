// Window of the idle run: the one that tests/idle/rrm_idle_tb.sv takes, from +idle_from_ps for
// +idle_ps

`timescale 1ns / 1ps

module rrm_duty_window;
  logic active = 1'b0;
  initial begin
    longint from_ps, length_ps;
    if (!$value$plusargs("idle_from_ps=%d", from_ps) || !$value$plusargs("idle_ps=%d", length_ps))
      $fatal(1, "duty: give the window as +idle_from_ps=N +idle_ps=N");
    #(from_ps * 1ps);
    active = 1'b1;
    #(length_ps * 1ps);
    active = 1'b0;
  end
endmodule
