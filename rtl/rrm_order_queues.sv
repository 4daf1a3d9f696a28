// Kranj-RRM order queues

module rrm_order_queues
  import rrm_pkg::*;
#(
  parameter int OUTSTANDING = 128,
  localparam int CTX_W = $clog2(OUTSTANDING)
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic                         alloc_valid,
  input  logic [CTX_W-1:0]             alloc_ctx,
  input  burst_t                       alloc_burst,

  input  logic [1:0]                   arrival_valid,
  input  logic [1:0][CTX_W-1:0]        arrival_ctx,
  input  logic [1:0][4:0]              arrival_chunk,
  input  logic [1:0]                   lost_set,
  input  logic [1:0]                   lost_set_synchronised,

  input  logic                         bypass_enable,
  input  logic [1:0]                   handoff_valid,
  input  logic [1:0][CTX_W-1:0]        handoff_ctx,
  input  logic [1:0][4:0]              handoff_chunk,
  input  logic [1:0]                   handoff_beat,

  output logic                         store_read_enable,
  output logic [CTX_W-1:0]             store_read_address,
  input  burst_t                       store_read_data,

  output logic [CTX_W-1:0]             row_read_ctx,
  input  logic [31:0]                  row_arrival,
  input  logic [1:0]                   row_lost,

  output logic [QUEUES-1:0]            request,
  output offer_t [QUEUES-1:0]          offer,
  output logic [QUEUES-1:0][CTX_W-1:0] offer_ctx,
  input  logic [QUEUES-1:0]            grant
);

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [7:0]       id;
    logic [5:0]       beats;
    logic [31:0]      map;
    logic [5:0]       slot0;
    logic [5:0]       slot1;
    logic [31:0]      arrival;
    logic [1:0]       lost;
  } entry_t;

  // Split each entry between two gates, so that no gate drives more than about 60 flops
  localparam int ENTRY_W = $bits(entry_t);
  localparam int ENTRY_SPLIT = ENTRY_W / 2;

  // Fill an entry from a context word
  function automatic entry_t make_entry(logic [CTX_W-1:0] ctx, burst_t burst, logic [31:0] arrival,
                                        logic [1:0] lost);
    entry_t entry;
    entry.ctx     = ctx;
    entry.id      = burst.id;
    entry.beats   = burst.beats;
    entry.map     = burst.map;
    entry.slot0   = burst.slot0;
    entry.slot1   = burst.slot1;
    entry.arrival = arrival;
    entry.lost    = lost;
    return entry;
  endfunction

  // Collect the chunks of one context that complete this cycle
  function automatic logic [31:0] completed(logic [1:0]            valid,
                                            logic [1:0][CTX_W-1:0] ctxs,
                                            logic [1:0][4:0]       chunks,
                                            logic [CTX_W-1:0]      ctx);
    logic [31:0] chunk_set;
    chunk_set = '0;
    for (int channel = 0; channel < 2; channel++)
      if (valid[channel] && ctxs[channel] == ctx)
        chunk_set[chunks[channel]] = 1'b1;
    return chunk_set;
  endfunction

  // Tell whether a chunk of a context completes this cycle
  function automatic logic arriving(logic [1:0]            valid,
                                    logic [1:0][CTX_W-1:0] ctxs,
                                    logic [1:0][4:0]       chunks,
                                    logic [CTX_W-1:0]      ctx,
                                    logic [4:0]            chunk);
    return (valid[0] && ctxs[0] == ctx && chunks[0] == chunk)
        || (valid[1] && ctxs[1] == ctx && chunks[1] == chunk);
  endfunction

  // Tell whether an arrival this cycle is for a context
  function automatic logic touched(logic [1:0]            valid,
                                   logic [1:0][CTX_W-1:0] ctxs,
                                   logic [CTX_W-1:0]      ctx);
    return (valid[0] && ctxs[0] == ctx) || (valid[1] && ctxs[1] == ctx);
  endfunction

  // Tell whether a hand-off carries a given beat of a context
  function automatic logic carries(logic             valid,
                                   logic [CTX_W-1:0] handoff,
                                   logic [5:0]       handoff_beat_index,
                                   logic [CTX_W-1:0] ctx,
                                   logic [5:0]       beat);
    return valid && handoff == ctx && handoff_beat_index == beat;
  endfunction

  logic [QUEUES-1:0]            need;
  logic [QUEUES-1:0][CTX_W-1:0] list_head;
  logic [QUEUES-1:0][CTX_W-1:0] list_tail;
  logic [QUEUES-1:0]            list_valid;
  logic [QUEUES-1:0]            direct;

  logic [3:0]       alloc_queue;
  entry_t           alloc_entry;
  entry_t           empty_entry;
  logic             lost_any;
  entry_t           load_entry;
  logic [CTX_W-1:0] link_q [OUTSTANDING];
  logic [CTX_W-1:0] link_next;
  logic             link_write_q;
  logic [CTX_W-1:0] link_address_q;
  logic [CTX_W-1:0] link_data_q;

  logic [QUEUES-1:0] load_above_q;
  logic [QUEUES-1:0] load_pick;
  logic [CTX_W-1:0]  load_pick_ctx;
  logic [3:0]        load_pick_queue;
  logic              load1_valid_q;
  logic [3:0]        load1_queue_q;
  logic [CTX_W-1:0]  load1_ctx_q;
  logic              load2_valid_q;
  logic [3:0]        load2_queue_q;
  logic [CTX_W-1:0]  load2_ctx_q;
  logic [31:0]       load2_arrival_q;
  logic [1:0]        load2_lost_q;

  logic [1:0][5:0] handoff_beat_index;

  assign handoff_beat_index[0] = {handoff_chunk[0], handoff_beat[0]};
  assign handoff_beat_index[1] = {handoff_chunk[1], handoff_beat[1]};

  // Build the entry of a new burst
  assign alloc_queue = alloc_burst.id[3:0];

  assign alloc_entry = make_entry(alloc_ctx, alloc_burst, '0, lost_set);

  // Take what an empty entry loads, for its gate
  // An empty entry loads the new burst in every cycle. Its clock is stopped while it already
  // holds that word, which then stays the same until the descriptor or allocation registers load.
  assign empty_entry = make_entry(alloc_ctx, alloc_burst, '0, lost_set_synchronised);
  assign lost_any    = |lost_set_synchronised;

  // Pick a queue to load from its list
  assign load_pick = round_robin(need, load_above_q);

  always_comb begin
    load_pick_ctx   = '0;
    load_pick_queue = '0;
    for (int queue = 0; queue < QUEUES; queue++)
      if (load_pick[queue]) begin
        load_pick_ctx   = load_pick_ctx | list_head[queue];
        load_pick_queue = load_pick_queue | 4'(queue);
      end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      load_above_q  <= '0;
      load1_valid_q <= 1'b0;
      load2_valid_q <= 1'b0;
    end else begin
      if (|need)
        load_above_q <= positions_above(load_pick);
      load1_valid_q <= |need;
      load2_valid_q <= load1_valid_q;
    end
  end

  // Read the context store, the tracker row and the link
  assign store_read_enable  = load1_valid_q;
  assign store_read_address = load1_ctx_q;
  assign row_read_ctx       = load1_ctx_q;
  assign link_next          = (link_write_q && link_address_q == load1_ctx_q) ? link_data_q
                                                                               : link_q[load1_ctx_q];

  always_ff @(posedge clock) begin
    load1_queue_q   <= load_pick_queue;
    load1_ctx_q     <= load_pick_ctx;
    load2_queue_q   <= load1_queue_q;
    load2_ctx_q     <= load1_ctx_q;
    load2_arrival_q <= row_arrival | completed(arrival_valid, arrival_ctx, arrival_chunk, load1_ctx_q);
    load2_lost_q    <= row_lost | lost_set;
  end

  // Assemble the loaded entry from the store word
  assign load_entry = make_entry(load2_ctx_q, store_read_data,
                                 load2_arrival_q | completed(arrival_valid, arrival_ctx, arrival_chunk,
                                                             load2_ctx_q),
                                 load2_lost_q | lost_set);

  // Link a burst behind the list tail
  // The link is written a cycle late to keep the tail lookup off the 128 write enables. A read of
  // the same link in that cycle takes the pending word.
  always_ff @(posedge clock) begin
    if (reset)
      link_write_q <= 1'b0;
    else
      link_write_q <= alloc_valid && list_valid[alloc_queue];

    link_address_q <= list_tail[alloc_queue];
    link_data_q    <= alloc_ctx;
  end

  // Clock eight links at a time, and only for a write among them
  for (genvar group = 0; group < OUTSTANDING / 8; group++) begin : g_link
    logic link_clock;

    rrm_clock_gate u_gate (
      .clock       (clock),
      .enable      (link_write_q && link_address_q[CTX_W-1:3] == (CTX_W-3)'(group)),
      .test_enable (test_enable),
      .gated_clock (link_clock)
    );

    always_ff @(posedge link_clock)
      for (int index = 0; index < 8; index++)
        if (link_write_q && link_address_q == CTX_W'(group * 8 + index))
          link_q[group * 8 + index] <= link_data_q;
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    entry_t     head_q;
    entry_t     next_q;
    entry_t     third_q;
    logic       head_valid_q;
    logic       next_valid_q;
    logic       third_valid_q;
    logic [5:0] beat_q;
    logic [5:0] beat_next_q;
    logic       last_q;
    logic       ready_q;
    logic       lost_q;
    logic [1:0] bypass_q;
    logic       list_valid_q;
    logic [CTX_W-1:0] list_head_q;
    logic [CTX_W-1:0] list_tail_q;
    logic [1:0] in_flight_q;

    entry_t     head_d;
    entry_t     next_d;
    entry_t     third_d;
    logic       head_enable;
    logic       next_enable;
    logic       third_enable;
    logic       list_enable;
    logic [1:0] head_clock;
    logic [1:0] next_clock;
    logic [1:0] third_clock;
    logic       list_clock;
    entry_t     head_merged;
    entry_t     next_merged;
    entry_t     third_merged;
    entry_t     head_advanced;
    entry_t     incoming;
    logic       incoming_valid;
    logic       alloc_here;
    logic       loaded;
    logic       take;
    logic       append;
    logic       pop;
    logic       keep_head;
    logic       channel;
    logic [5:0] new_beats;
    logic [1:0] held;

    logic       ready_current;
    logic       ready_advanced;
    logic       ready_next;
    logic       data_current;
    logic       data_advanced;
    logic       data_next;
    logic       now_current;
    logic       now_advanced;
    logic       now_next;
    logic [1:0] hit_current;
    logic [1:0] hit_advanced;
    logic [1:0] hit_next;

    // Route a new or loaded burst to this queue
    assign alloc_here     = alloc_valid && alloc_queue == queue;
    assign direct[queue]  = !list_valid_q && in_flight_q == 2'd0 && !third_valid_q;
    assign append         = alloc_here && !direct[queue];
    assign loaded         = load2_valid_q && load2_queue_q == queue;
    assign incoming_valid = (alloc_here && direct[queue]) || loaded;
    assign incoming       = loaded ? load_entry : alloc_entry;

    // Merge arrivals and channel resets
    always_comb begin
      head_merged = head_q;
      head_merged.arrival = head_q.arrival
                          | completed(arrival_valid, arrival_ctx, arrival_chunk, head_q.ctx);
      head_merged.lost = head_q.lost | lost_set;
      next_merged = next_q;
      next_merged.arrival = next_q.arrival
                          | completed(arrival_valid, arrival_ctx, arrival_chunk, next_q.ctx);
      next_merged.lost = next_q.lost | lost_set;
      third_merged = third_q;
      third_merged.arrival = third_q.arrival
                           | completed(arrival_valid, arrival_ctx, arrival_chunk, third_q.ctx);
      third_merged.lost = third_q.lost | lost_set;
    end

    // Step the running slot of the channel whose chunk completes
    assign channel = head_q.map[beat_q[5:1]];

    always_comb begin
      head_advanced = head_merged;
      if (beat_q[0] && !channel)
        head_advanced.slot0 = head_q.slot0 + 6'd1;
      if (beat_q[0] && channel)
        head_advanced.slot1 = head_q.slot1 + 6'd1;
    end

    // Shift the three entries
    assign pop       = grant[queue] && last_q;
    assign keep_head = head_valid_q && !pop;
    assign new_beats = next_valid_q ? next_q.beats : incoming.beats;

    always_comb begin
      if (keep_head && grant[queue])
        head_d = head_advanced;
      else if (keep_head)
        head_d = head_merged;
      else if (next_valid_q)
        head_d = next_merged;
      else
        head_d = incoming;

      if (keep_head && next_valid_q)
        next_d = next_merged;
      else if (!keep_head && third_valid_q)
        next_d = third_merged;
      else
        next_d = incoming;

      if (keep_head && third_valid_q)
        third_d = third_merged;
      else
        third_d = incoming;
    end

    // Gate the entries
    // An entry's clock runs for a grant or a load into the queue, for an arrival at its context
    // or a channel reset, and, while the entry takes the new burst, when that burst differs from
    // what it holds. The grant comes late, so the queue's registered request stands in for it.
    assign head_enable = request[queue] || loaded || lost_any
                      || touched(arrival_valid, arrival_ctx, head_q.ctx)
                      || (!head_valid_q && next_valid_q)
                      || (!head_valid_q && (head_q != empty_entry || beat_q != 6'd0 || beat_next_q != 6'd1
                                            || last_q != (alloc_burst.beats == 6'd0)));
    assign next_enable = request[queue] || loaded || lost_any
                      || touched(arrival_valid, arrival_ctx, next_q.ctx)
                      || (!head_valid_q && third_valid_q)
                      || ((!head_valid_q || !next_valid_q) && next_q != empty_entry);
    assign third_enable = request[queue] || loaded || lost_any
                       || touched(arrival_valid, arrival_ctx, third_q.ctx)
                       || ((!head_valid_q || !third_valid_q) && third_q != empty_entry);

    for (genvar part = 0; part < 2; part++) begin : g_part
      rrm_clock_gate u_head_gate (
        .clock       (clock),
        .enable      (head_enable),
        .test_enable (test_enable),
        .gated_clock (head_clock[part])
      );

      rrm_clock_gate u_next_gate (
        .clock       (clock),
        .enable      (next_enable),
        .test_enable (test_enable),
        .gated_clock (next_clock[part])
      );

      rrm_clock_gate u_third_gate (
        .clock       (clock),
        .enable      (third_enable),
        .test_enable (test_enable),
        .gated_clock (third_clock[part])
      );
    end

    always_ff @(posedge head_clock[0])
      head_q[ENTRY_W-1:ENTRY_SPLIT] <= head_d[ENTRY_W-1:ENTRY_SPLIT];

    always_ff @(posedge next_clock[0])
      next_q[ENTRY_W-1:ENTRY_SPLIT] <= next_d[ENTRY_W-1:ENTRY_SPLIT];

    always_ff @(posedge next_clock[1])
      next_q[ENTRY_SPLIT-1:0] <= next_d[ENTRY_SPLIT-1:0];

    always_ff @(posedge third_clock[0])
      third_q[ENTRY_W-1:ENTRY_SPLIT] <= third_d[ENTRY_W-1:ENTRY_SPLIT];

    always_ff @(posedge third_clock[1])
      third_q[ENTRY_SPLIT-1:0] <= third_d[ENTRY_SPLIT-1:0];

    always_ff @(posedge head_clock[1]) begin
      head_q[ENTRY_SPLIT-1:0] <= head_d[ENTRY_SPLIT-1:0];

      if (!keep_head) begin
        beat_q      <= 6'd0;
        beat_next_q <= 6'd1;
        last_q      <= new_beats == 6'd0;
      end else if (grant[queue]) begin
        beat_q      <= beat_next_q;
        beat_next_q <= beat_next_q + 6'd1;
        last_q      <= beat_next_q == head_q.beats;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        head_valid_q  <= 1'b0;
        next_valid_q  <= 1'b0;
        third_valid_q <= 1'b0;
      end else begin
        head_valid_q  <= keep_head || next_valid_q || incoming_valid;
        next_valid_q  <= keep_head ? next_valid_q || incoming_valid
                                   : third_valid_q || (next_valid_q && incoming_valid);
        third_valid_q <= keep_head ? third_valid_q || (next_valid_q && incoming_valid)
                                   : third_valid_q && incoming_valid;
      end
    end

    // Judge the beat each candidate head will need
    // A chunk whose arrival is registered in this cycle counts at once. Its upper half was written
    // into the slice on the edge that began the cycle, so the read still comes three edges later.
    assign now_current    = arriving(arrival_valid, arrival_ctx, arrival_chunk, head_q.ctx, beat_q[5:1]);
    assign now_advanced   = arriving(arrival_valid, arrival_ctx, arrival_chunk, head_q.ctx,
                                     beat_next_q[5:1]);
    assign now_next       = arriving(arrival_valid, arrival_ctx, arrival_chunk, next_q.ctx, 5'd0);
    assign data_current   = head_q.arrival[beat_q[5:1]] || now_current;
    assign data_advanced  = head_q.arrival[beat_next_q[5:1]] || now_advanced;
    assign data_next      = next_q.arrival[0] || now_next;
    assign ready_current  = data_current || head_q.lost[channel];
    assign ready_advanced = data_advanced || head_q.lost[head_q.map[beat_next_q[5:1]]];
    assign ready_next     = data_next || next_q.lost[next_q.map[0]];

    for (genvar source = 0; source < 2; source++) begin : g_hit
      assign hit_current[source]  = carries(handoff_valid[source], handoff_ctx[source],
                                            handoff_beat_index[source], head_q.ctx, beat_q);
      assign hit_advanced[source] = carries(handoff_valid[source], handoff_ctx[source],
                                            handoff_beat_index[source], head_q.ctx, beat_next_q);
      assign hit_next[source]     = carries(handoff_valid[source], handoff_ctx[source],
                                            handoff_beat_index[source], next_q.ctx, 6'd0);
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        ready_q  <= 1'b0;
        lost_q   <= 1'b0;
        bypass_q <= '0;
      end else if (keep_head && grant[queue]) begin
        ready_q  <= ready_advanced;
        lost_q   <= !data_advanced;
        bypass_q <= bypass_enable ? hit_advanced : 2'b00;
      end else if (keep_head) begin
        ready_q  <= ready_current;
        lost_q   <= !data_current;
        bypass_q <= bypass_enable ? hit_current : 2'b00;
      end else begin
        ready_q  <= next_valid_q && ready_next;
        lost_q   <= next_valid_q && !data_next;
        bypass_q <= (bypass_enable && next_valid_q) ? hit_next : 2'b00;
      end
    end

    // Offer the head beat
    assign request[queue]   = ready_q || (|bypass_q);
    assign offer_ctx[queue] = head_q.ctx;

    always_comb begin
      offer[queue].id        = head_q.id;
      offer[queue].last      = last_q;
      offer[queue].lost      = lost_q;
      offer[queue].bypass    = bypass_q;
      offer[queue].channel   = channel;
      offer[queue].slot      = channel ? head_q.slot1 : head_q.slot0;
      offer[queue].half      = beat_q[0];
      offer[queue].free_slot = beat_q[0] || last_q;
    end

    // Keep the list of bursts behind the loaded entries
    // A queue is not picked again while its list head is being read, and only while a free
    // entry waits for every load in flight, so that a load always lands.
    assign take              = load1_valid_q && load1_queue_q == queue;
    assign held              = 2'(head_valid_q) + 2'(next_valid_q) + 2'(third_valid_q);
    assign need[queue]       = list_valid_q && !take && 3'(held) + 3'(in_flight_q) < 3'd3;
    assign list_head[queue]  = list_head_q;
    assign list_tail[queue]  = list_tail_q;
    assign list_valid[queue] = list_valid_q;

    always_ff @(posedge clock) begin
      if (reset) begin
        list_valid_q <= 1'b0;
        in_flight_q  <= 2'd0;
      end else begin
        if (take && !append && list_head_q == list_tail_q)
          list_valid_q <= 1'b0;
        else if (append)
          list_valid_q <= 1'b1;

        if (load_pick[queue] && !loaded)
          in_flight_q <= in_flight_q + 2'd1;
        else if (loaded && !load_pick[queue])
          in_flight_q <= in_flight_q - 2'd1;
      end
    end

    // Clock the list registers for an allocation into the queue or a load from it
    assign list_enable = (alloc_valid && alloc_queue == queue) || take;

    rrm_clock_gate u_list_gate (
      .clock       (clock),
      .enable      (list_enable),
      .test_enable (test_enable),
      .gated_clock (list_clock)
    );

    always_ff @(posedge list_clock) begin
      if (append && (!list_valid_q || (take && list_head_q == list_tail_q)))
        list_head_q <= alloc_ctx;
      else if (take)
        list_head_q <= link_next;

      if (append)
        list_tail_q <= alloc_ctx;
    end
  end

endmodule
