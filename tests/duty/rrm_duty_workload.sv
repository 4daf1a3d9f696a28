// Window of the workload run: the locked bench's throughput window (FIGURE window_start_ns to
// window_end_ns), read from outside the bench

`timescale 1ns / 1ps

module rrm_duty_window;
  logic active;
  assign active = rrm_tb.measuring;
endmodule
