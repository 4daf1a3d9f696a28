// Kranj-RRM descriptor ingest

module rrm_desc_ingest
  import rrm_pkg::*;
#(
  parameter int OUTSTANDING = 128,
  localparam int CTX_W = $clog2(OUTSTANDING)
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             reset_synchronised,
  input  logic             test_enable,
  input  logic [1:0]       channel_reset,
  input  logic [1:0]       drained,
  input  logic             allocation_hold,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [7:0]       desc_id,
  input  logic [5:0]       desc_beats,
  input  logic [31:0]      desc_map,

  output logic             desc_alloc_valid,
  output logic [CTX_W-1:0] desc_ctx,
  output logic [5:0]       desc_slot0,
  output logic [5:0]       desc_slot1,
  output logic [1:0]       desc_epoch,
  output burst_t           alloc_burst,

  input  logic             retire_valid,
  input  logic [CTX_W-1:0] retire_ctx,
  input  logic             retire_last,
  input  logic             retire_free_slot,
  input  logic             retire_channel,
  input  logic [5:0]       retire_slot,

  output logic [1:0]       epoch,
  output logic [1:0]       pending,
  output logic [7:0]       live_count
);

  // Trust the drained inputs only 10 cycles after the resets end here. The dfi reset synchroniser
  // of the ingress releases up to three cycles later, and two dfi cycles must follow it.
  localparam logic [3:0] SETTLE = 4'd10;

  // Count the set bits of a word as an adder tree
  function automatic logic [5:0] count_ones(logic [31:0] bits);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int index = 0; index < 16; index++)
      pairs[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index+1]};
    for (int index = 0; index < 8; index++)
      quads[index] = {1'b0, pairs[2*index]} + {1'b0, pairs[2*index+1]};
    for (int index = 0; index < 4; index++)
      octets[index] = {1'b0, quads[2*index]} + {1'b0, quads[2*index+1]};
    for (int index = 0; index < 2; index++)
      halves[index] = {1'b0, octets[2*index]} + {1'b0, octets[2*index+1]};
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  logic             held_q;
  logic             counted_q;
  logic [7:0]       id_q;
  logic [5:0]       beats_q;
  logic [31:0]      map_q;
  logic [31:0]      chunks_q;
  logic             accept;
  logic             allocate;

  logic [1:0][5:0]  count_q;
  logic [1:0][6:0]  used_q;
  logic [1:0][5:0]  tail_q;
  logic [1:0][5:0]  head_q;
  logic [63:0]      freed_q [2];
  logic [1:0]       advance;
  logic [1:0]       advanced_q;
  logic [1:0]       room_any;
  logic [1:0]       room_exact;

  logic [OUTSTANDING-1:0] free_q;
  logic [CTX_W-1:0]       pick_q;
  logic                   pick_valid_q;
  logic [CTX_W-1:0]       pick;
  logic                   retire_ctx_free;

  logic [1:0]       reset_before_q;
  logic [1:0]       channel_reset_before_q;
  logic [1:0][3:0]  settle_q;
  logic [1:0]       epoch_q;
  logic [1:0]       pending_q;

  // Hold one descriptor in the input register
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      held_q     <= 1'b0;
      desc_ready <= 1'b0;
      counted_q  <= 1'b0;
    end else begin
      held_q     <= accept || (held_q && !allocate);
      desc_ready <= !accept && !(held_q && !allocate);
      counted_q  <= held_q && !allocate;
    end
  end

  // Mask the chunks of the burst as the descriptor is taken
  // desc_valid is an input, so the registered ready alone opens the gates of the input register.
  logic [1:0] input_clock;

  for (genvar part = 0; part < 2; part++) begin : g_input_gate
    rrm_clock_gate u_gate (
      .clock       (clock),
      .enable      (desc_ready),
      .test_enable (test_enable),
      .gated_clock (input_clock[part])
    );
  end

  always_ff @(posedge input_clock[0])
    if (accept) begin
      id_q     <= desc_id;
      beats_q  <= desc_beats;
      map_q    <= desc_map;
    end

  always_ff @(posedge input_clock[1])
    if (accept)
      chunks_q <= ~(32'hffff_fffe << desc_beats[5:1]);

  // Count the chunks per channel a cycle after acceptance
  always_ff @(posedge clock) begin
    count_q[0] <= count_ones(~map_q & chunks_q);
    count_q[1] <= count_ones(map_q & chunks_q);
  end

  // Allocate once a context, the ring slots and the epochs allow it
  // With 32 free slots in both rings any burst fits, so the allocation does not wait for the count.
  for (genvar channel = 0; channel < 2; channel++) begin : g_room
    assign room_any[channel]   = used_q[channel] <= 7'd32;
    assign room_exact[channel] = used_q[channel] + {1'b0, count_q[channel]} <= 7'd64;
  end

  assign allocate = held_q && pick_valid_q && !(|pending_q) && !allocation_hold
                 && ((&room_any) || (counted_q && (&room_exact)));

  // Clock the allocation fields only while a descriptor is held
  logic allocation_clock;

  rrm_clock_gate u_allocation_gate (
    .clock       (clock),
    .enable      (reset_synchronised || held_q),
    .test_enable (test_enable),
    .gated_clock (allocation_clock)
  );

  always_ff @(posedge clock) begin
    if (reset)
      desc_alloc_valid <= 1'b0;
    else
      desc_alloc_valid <= allocate;
  end

  always_ff @(posedge allocation_clock) begin
    if (reset) begin
      desc_ctx         <= '0;
      desc_slot0       <= '0;
      desc_slot1       <= '0;
      desc_epoch       <= '0;
    end else if (allocate) begin
      desc_ctx   <= pick_q;
      desc_slot0 <= tail_q[0];
      desc_slot1 <= tail_q[1];
      desc_epoch <= epoch_q;
    end
  end

  assign alloc_burst.id    = id_q;
  assign alloc_burst.beats = beats_q;
  assign alloc_burst.map   = map_q;
  assign alloc_burst.slot0 = desc_slot0;
  assign alloc_burst.slot1 = desc_slot1;

  // Keep the context free list as a bit per context
  // The pick is a cycle old. Allocations are at least two cycles apart, so it never names the
  // context that was just taken.
  assign retire_ctx_free = retire_valid && retire_last;

  always_comb begin
    pick = '0;
    for (int index = OUTSTANDING - 1; index >= 0; index--)
      if (free_q[index])
        pick = CTX_W'(index);
  end

  // Clock the free list for an allocation or a retirement
  logic free_clock;

  rrm_clock_gate u_free_gate (
    .clock       (clock),
    .enable      (reset_synchronised || held_q || retire_valid),
    .test_enable (test_enable),
    .gated_clock (free_clock)
  );

  always_ff @(posedge free_clock) begin
    if (reset)
      free_q <= '1;
    else
      for (int index = 0; index < OUTSTANDING; index++)
        if (allocate && pick_q == CTX_W'(index))
          free_q[index] <= 1'b0;
        else if (retire_ctx_free && retire_ctx == CTX_W'(index))
          free_q[index] <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
      pick_q       <= '0;
      live_count   <= '0;
    end else begin
      pick_valid_q <= |free_q;
      pick_q       <= pick;
      live_count   <= live_count + {7'd0, desc_alloc_valid} - {7'd0, retire_ctx_free};
    end
  end

  // Run the two slot rings
  // A freed slot is taken off the used count a cycle after the head passes it, to keep the head
  // lookup out of the count adder. The count only errs on the safe side.
  for (genvar channel = 0; channel < 2; channel++) begin : g_ring
    logic freed_clock;

    assign advance[channel] = freed_q[channel][head_q[channel]];

    // Clock the freed slots for a retirement or a step of the head
    rrm_clock_gate u_freed_gate (
      .clock       (clock),
      .enable      (reset_synchronised || retire_valid || advance[channel]),
      .test_enable (test_enable),
      .gated_clock (freed_clock)
    );

    always_ff @(posedge freed_clock) begin
      if (reset)
        freed_q[channel] <= '0;
      else
        for (int slot = 0; slot < 64; slot++)
          if (retire_valid && retire_free_slot && retire_channel == channel
              && retire_slot == 6'(slot))
            freed_q[channel][slot] <= 1'b1;
          else if (advance[channel] && head_q[channel] == 6'(slot))
            freed_q[channel][slot] <= 1'b0;
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        tail_q[channel]     <= '0;
        head_q[channel]     <= '0;
        used_q[channel]     <= '0;
        advanced_q[channel] <= 1'b0;
      end else begin
        if (desc_alloc_valid)
          tail_q[channel] <= tail_q[channel] + count_q[channel];
        if (advance[channel])
          head_q[channel] <= head_q[channel] + 6'd1;
        advanced_q[channel] <= advance[channel];
        used_q[channel] <= used_q[channel]
                         + (desc_alloc_valid ? {1'b0, count_q[channel]} : 7'd0)
                         - {6'd0, advanced_q[channel]};
      end
    end
  end

  // Invert or clear each epoch bit as the resets come and go
  for (genvar channel = 0; channel < 2; channel++) begin : g_epoch
    logic both;
    logic released;
    logic any;

    assign both     = reset && channel_reset[channel];
    assign any      = reset || channel_reset[channel];
    assign released = !any && (reset_before_q[channel] || channel_reset_before_q[channel]);

    // These registers outlive the aclk reset on purpose, because the epoch must survive it.
    always_ff @(posedge clock) begin
      reset_before_q[channel]         <= reset;
      channel_reset_before_q[channel] <= channel_reset[channel];

      if (both)
        epoch_q[channel] <= 1'b0;
      else if (released)
        epoch_q[channel] <= !epoch_q[channel];

      if (any)
        settle_q[channel] <= '0;
      else if (settle_q[channel] != SETTLE)
        settle_q[channel] <= settle_q[channel] + 4'd1;

      if (any)
        pending_q[channel] <= 1'b1;
      else if (settle_q[channel] == SETTLE && drained[channel])
        pending_q[channel] <= 1'b0;
    end
  end

  assign epoch   = epoch_q;
  assign pending = pending_q;

endmodule
