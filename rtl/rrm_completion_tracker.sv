// Kranj-RRM completion tracker

module rrm_completion_tracker #(
  parameter int OUTSTANDING = 128,
  localparam int CTX_W = $clog2(OUTSTANDING)
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic [1:0]            handoff_valid,
  input  logic [1:0][CTX_W-1:0] handoff_ctx,
  input  logic [1:0][4:0]       handoff_chunk,
  input  logic [1:0]            handoff_beat,

  output logic [1:0]            arrival_valid,
  output logic [1:0][CTX_W-1:0] arrival_ctx,
  output logic [1:0][4:0]       arrival_chunk,

  input  logic [1:0]            lost_set,
  input  logic [1:0]            lost_set_synchronised,
  input  logic                  alloc_valid,
  input  logic [CTX_W-1:0]      alloc_ctx,

  input  logic [CTX_W-1:0]      read_ctx,
  output logic [31:0]           read_arrival,
  output logic [1:0]            read_lost
);

  logic [31:0] arrival_q [OUTSTANDING];
  logic [1:0]  lost_q [OUTSTANDING];

  // Register upper halves as chunk arrivals
  always_ff @(posedge clock) begin
    if (reset)
      arrival_valid <= '0;
    else
      arrival_valid <= handoff_valid & handoff_beat;

    arrival_ctx   <= handoff_ctx;
    arrival_chunk <= handoff_chunk;
  end

  // Clear a row at allocation, then collect its chunks
  // A row's clock runs only in a cycle that can change it: its allocation, an arrival for it or
  // a channel reset, which marks every row.
  for (genvar row = 0; row < OUTSTANDING; row++) begin : g_row
    logic [31:0] chunk_set;
    logic        row_enable;
    logic        row_clock;

    assign row_enable = (alloc_valid && alloc_ctx == CTX_W'(row))
                     || (arrival_valid[0] && arrival_ctx[0] == CTX_W'(row))
                     || (arrival_valid[1] && arrival_ctx[1] == CTX_W'(row))
                     || (|lost_set_synchronised);

    rrm_clock_gate u_gate (
      .clock       (clock),
      .enable      (row_enable),
      .test_enable (test_enable),
      .gated_clock (row_clock)
    );

    always_comb begin
      chunk_set = '0;
      for (int channel = 0; channel < 2; channel++)
        if (arrival_valid[channel] && arrival_ctx[channel] == CTX_W'(row))
          chunk_set[arrival_chunk[channel]] = 1'b1;
    end

    always_ff @(posedge row_clock)
      if (alloc_valid && alloc_ctx == CTX_W'(row)) begin
        arrival_q[row] <= '0;
        lost_q[row]    <= lost_set;
      end else begin
        arrival_q[row] <= arrival_q[row] | chunk_set;
        lost_q[row]    <= lost_q[row] | lost_set;
      end
  end

  // Read one row for a queue load
  assign read_arrival = arrival_q[read_ctx];
  assign read_lost    = lost_q[read_ctx];

endmodule
