// Clock gate

module rrm_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Instantiate the kit cell, so that simulation takes its latch as well as synthesis.
  // The layout sizes each gate to its leaf cluster.
  ICGx4_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
