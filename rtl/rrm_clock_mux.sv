// Scan clock mux

module rrm_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic select,
  output logic clock
);

  assign clock = select ? scan_clock : functional_clock;

endmodule
