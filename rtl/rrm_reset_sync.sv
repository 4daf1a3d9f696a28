// Reset synchroniser

module rrm_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic synchronised_reset
);

  logic stage1;
  logic stage2;

  // Sample assertion as well as release. Every register behind has a synchronous reset, and an
  // asynchronous assertion would reach them part-way through a cycle.
  always_ff @(posedge clock) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // Bypass the stages in scan shift
  assign reset = test_mode ? !reset_n : !stage2;

  // Give clock gate enables the stages alone, so that no input port reaches a gate in shift
  assign synchronised_reset = !stage2;

endmodule
