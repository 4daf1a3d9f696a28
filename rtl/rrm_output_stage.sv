// Kranj-RRM output stage

module rrm_output_stage
  import rrm_pkg::*;
#(
  parameter int OUTSTANDING = 128,
  localparam int CTX_W = $clog2(OUTSTANDING)
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 test_enable,

  input  logic                 land_bypass,
  input  logic [1:0]           land_slice,
  input  logic [255:0]         land_data,
  input  beat_t                land_beat,
  input  logic [CTX_W-1:0]     land_ctx,
  input  logic [1:0][255:0]    slice_data,
  input  logic [1:0]           slice_error,

  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [255:0]         axi_rdata,
  output logic [7:0]           axi_rid,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rlast,
  output logic                 accepted,

  output logic                 retire_valid,
  output logic [CTX_W-1:0]     retire_ctx,
  output logic                 retire_last,
  output logic                 retire_error,
  output logic                 retire_bypass,
  output logic                 retire_free_slot,
  output logic                 retire_channel,
  output logic [5:0]           retire_slot
);

  localparam int SKID = 4;
  localparam int ITEM_PARTS = 5;

  typedef struct packed {
    logic [255:0]     data;
    beat_t            beat;
    logic [CTX_W-1:0] ctx;
  } item_t;

  item_t      landing;
  logic       landed;
  item_t      skid_q [SKID];
  logic [2:0] write_q;
  logic [2:0] read_q;
  logic       skid_empty;
  logic       load;
  logic [255:0]     data_q;
  beat_t            beat_q;
  logic [CTX_W-1:0] ctx_q;
  logic             valid_q;

  // Merge the sources into one beat
  assign landed = land_bypass || (|land_slice);

  always_comb begin
    landing.data = ({256{land_bypass}} & land_data)
                 | ({256{land_slice[0]}} & slice_data[0])
                 | ({256{land_slice[1]}} & slice_data[1]);
    landing.beat = land_beat;
    landing.beat.error = land_beat.error
                       || (land_slice[0] && slice_error[0])
                       || (land_slice[1] && slice_error[1]);
    landing.ctx = land_ctx;
  end

  // Write every landing beat into the skid entries
  assign skid_empty = write_q == read_q;
  assign load       = !valid_q || axi_rready;

  // Clock a skid entry only when a landing beat is written into it
  // Every landing beat is written, so at full rate each entry loads one cycle in four.
  localparam int ITEM_W = $bits(item_t);
  localparam int PART_W = (ITEM_W + ITEM_PARTS - 1) / ITEM_PARTS;

  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic                  skid_enable;
    logic [ITEM_PARTS-1:0] skid_clock;

    assign skid_enable = landed && write_q[1:0] == 2'(entry);

    for (genvar part = 0; part < ITEM_PARTS; part++) begin : g_part
      localparam int LOW = part * PART_W;
      localparam int HIGH = (LOW + PART_W < ITEM_W ? LOW + PART_W : ITEM_W) - 1;

      rrm_clock_gate u_gate (
        .clock       (clock),
        .enable      (skid_enable),
        .test_enable (test_enable),
        .gated_clock (skid_clock[part])
      );

      always_ff @(posedge skid_clock[part])
        if (landed && write_q[1:0] == 2'(entry))
          skid_q[entry][HIGH:LOW] <= landing[HIGH:LOW];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_q <= '0;
      read_q  <= '0;
    end else begin
      if (landed && !(load && skid_empty))
        write_q <= write_q + 3'd1;
      if (load && !skid_empty)
        read_q <= read_q + 3'd1;
    end
  end

  // Fill the output register, oldest first
  always_ff @(posedge clock)
    if (load)
      data_q <= skid_empty ? landing.data : skid_q[read_q[1:0]].data;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q       <= 1'b0;
      beat_q <= '0;
      ctx_q  <= '0;
    end else if (load) begin
      valid_q       <= landed || !skid_empty;
      beat_q <= skid_empty ? landing.beat : skid_q[read_q[1:0]].beat;
      ctx_q  <= skid_empty ? landing.ctx : skid_q[read_q[1:0]].ctx;
    end
  end

  assign axi_rvalid = valid_q;
  assign axi_rdata  = data_q;
  assign axi_rid    = beat_q.id;
  assign axi_rresp  = {beat_q.error, 1'b0};
  assign axi_rlast  = beat_q.last;
  assign accepted   = valid_q && axi_rready;

  // Retire the accepted beat a cycle later
  // axi_rready is a late input, so a full output register stands in for the acceptance at the
  // gate of the retirement fields.
  logic retire_clock;

  rrm_clock_gate u_retire_gate (
    .clock       (clock),
    .enable      (valid_q),
    .test_enable (test_enable),
    .gated_clock (retire_clock)
  );

  always_ff @(posedge clock) begin
    if (reset)
      retire_valid <= 1'b0;
    else
      retire_valid <= accepted;
  end

  always_ff @(posedge retire_clock) begin
    if (accepted) begin
      retire_ctx       <= ctx_q;
      retire_last      <= beat_q.last;
      retire_error     <= beat_q.error;
      retire_bypass    <= beat_q.bypass;
      retire_free_slot <= beat_q.free_slot;
      retire_channel   <= beat_q.channel;
      retire_slot      <= beat_q.slot;
    end
  end

  // Check the landing and the skid depth
  always @(posedge clock)
    if (!reset) begin
      assert (2'(land_bypass) + 2'(land_slice[0]) + 2'(land_slice[1]) <= 2'd1)
        else $error("more than one beat landed in one cycle");
      assert (!(landed && !(load && skid_empty) && write_q - read_q == 3'(SKID)))
        else $error("landing beat overflowed the skid entries");
    end

endmodule
