// Kranj-RRM beat selector

module rrm_beat_selector
  import rrm_pkg::*;
#(
  parameter int OUTSTANDING = 128,
  localparam int CTX_W = $clog2(OUTSTANDING)
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic [QUEUES-1:0]            request,
  input  offer_t [QUEUES-1:0]          offer,
  input  logic [QUEUES-1:0][CTX_W-1:0] offer_ctx,
  output logic [QUEUES-1:0]            grant,

  input  logic [1:0][255:0]            handoff_data,
  input  logic [1:0]                   handoff_error,
  input  logic                         accepted,

  output logic [1:0]                   slice_read_enable,
  output logic [1:0][6:0]              slice_read_address,
  output logic [1:0]                   slice_read_lost,

  output logic                         land_bypass,
  output logic [1:0]                   land_slice,
  output logic [255:0]                 land_data,
  output beat_t                        land_beat,
  output logic [CTX_W-1:0]             land_ctx
);

  localparam logic [2:0] CREDITS = 3'd5;

  logic [QUEUES-1:0] above_q;
  logic [2:0]        granted_q;
  logic [2:0]        accepted_q;
  logic [2:0]        outstanding;
  logic              credit_q;

  offer_t            chosen;
  logic [CTX_W-1:0]  chosen_ctx;
  logic              any;
  logic              take_bypass;
  logic [1:0]        take_slice;
  logic              bypass_channel;
  beat_t             beat;

  logic              bypass1_q;
  logic              bypass2_q;
  logic              bypass3_q;
  logic [1:0]        slice2_q;
  logic [1:0]        slice3_q;
  logic [255:0]      data1_q;
  logic [255:0]      data2_q;
  logic [255:0]      data3_q;
  beat_t             beat1_q;
  beat_t             beat2_q;
  beat_t             beat3_q;
  logic [CTX_W-1:0]  ctx1_q;
  logic [CTX_W-1:0]  ctx2_q;
  logic [CTX_W-1:0]  ctx3_q;

  // Count credits as grants not yet accepted
  // The credit for the next cycle is registered to keep the compare out of the grant loop. An
  // acceptance always frees one, so axi_rready only reaches an OR gate here.
  assign outstanding = granted_q - accepted_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      granted_q  <= '0;
      accepted_q <= '0;
      credit_q   <= 1'b1;
    end else begin
      if (any)
        granted_q <= granted_q + 3'd1;
      if (accepted)
        accepted_q <= accepted_q + 3'd1;
      credit_q <= accepted || !(outstanding == CREDITS || (outstanding == CREDITS - 3'd1 && any));
    end
  end

  // Grant one head round-robin
  assign grant = credit_q ? round_robin(request, above_q) : '0;
  assign any   = |grant;

  always_ff @(posedge clock)
    if (reset)
      above_q <= '0;
    else if (any)
      above_q <= positions_above(grant);

  // Select the offer of the granted head
  always_comb begin
    chosen     = '0;
    chosen_ctx = '0;
    for (int queue = 0; queue < QUEUES; queue++)
      if (grant[queue]) begin
        chosen     = chosen | offer[queue];
        chosen_ctx = chosen_ctx | offer_ctx[queue];
      end
  end

  // Sort the beat by source
  assign take_bypass    = any && (|chosen.bypass);
  assign bypass_channel = chosen.bypass[1];
  assign take_slice[0]  = any && !take_bypass && !chosen.channel;
  assign take_slice[1]  = any && !take_bypass && chosen.channel;

  always_comb begin
    beat.id        = chosen.id;
    beat.last      = chosen.last;
    beat.error     = take_bypass && handoff_error[bypass_channel];
    beat.bypass    = take_bypass;
    beat.free_slot = chosen.free_slot;
    beat.channel   = chosen.channel;
    beat.slot      = chosen.slot;
  end

  // Step every source through three registers
  always_ff @(posedge clock) begin
    if (reset) begin
      bypass1_q         <= 1'b0;
      bypass2_q         <= 1'b0;
      bypass3_q         <= 1'b0;
      slice_read_enable <= '0;
      slice2_q          <= '0;
      slice3_q          <= '0;
    end else begin
      bypass1_q         <= take_bypass;
      bypass2_q         <= bypass1_q;
      bypass3_q         <= bypass2_q;
      slice_read_enable <= take_slice;
      slice2_q          <= slice_read_enable;
      slice3_q          <= slice2_q;
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_read
    always_ff @(posedge clock)
      if (take_slice[channel]) begin
        slice_read_address[channel] <= {chosen.slot, chosen.half};
        slice_read_lost[channel]    <= chosen.lost;
      end
  end

  // Gate the bypass data registers
  // A bypass grant needs a head that offers a bypass beat, so the registered offers stand in
  // for the late grant at the first stage.
  logic       offered_bypass;
  logic [2:0] data_enable;
  logic [2:0][3:0] data_clock;

  always_comb begin
    offered_bypass = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++)
      offered_bypass = offered_bypass || (|offer[queue].bypass);
  end

  assign data_enable = {bypass2_q, bypass1_q, credit_q && offered_bypass};

  for (genvar stage = 0; stage < 3; stage++) begin : g_data_stage
    for (genvar part = 0; part < 4; part++) begin : g_part
      rrm_clock_gate u_gate (
        .clock       (clock),
        .enable      (data_enable[stage]),
        .test_enable (test_enable),
        .gated_clock (data_clock[stage][part])
      );
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_data_part
    always_ff @(posedge data_clock[0][part])
      if (take_bypass)
        data1_q[part*64 +: 64] <= handoff_data[bypass_channel][part*64 +: 64];

    always_ff @(posedge data_clock[1][part])
      if (bypass1_q)
        data2_q[part*64 +: 64] <= data1_q[part*64 +: 64];

    always_ff @(posedge data_clock[2][part])
      if (bypass2_q)
        data3_q[part*64 +: 64] <= data2_q[part*64 +: 64];
  end

  always_ff @(posedge clock) begin
    beat1_q <= beat;
    beat2_q <= beat1_q;
    beat3_q <= beat2_q;
    ctx1_q  <= chosen_ctx;
    ctx2_q  <= ctx1_q;
    ctx3_q  <= ctx2_q;
  end

  // Check the registered credit against the counters
  always @(posedge clock)
    if (!reset)
      assert (credit_q == (outstanding != CREDITS))
        else $error("credit register disagrees with the grant and acceptance counts");

  // Land on the output stage four cycles after the grant
  assign land_bypass = bypass3_q;
  assign land_slice  = slice3_q;
  assign land_data   = data3_q;
  assign land_beat   = beat3_q;
  assign land_ctx    = ctx3_q;

endmodule
