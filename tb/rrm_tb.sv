// Kranj-RRM testbench
`timescale 1ns/1ps

module rrm_tb;
  import rrm_ref_pkg::*;
  import rrm_agent_pkg::*;

  // Context ports are as wide as the build, and IDENT gives the count
  localparam int CTX_W       = $clog2(BUILT_CONTEXTS);
  localparam int ERROR_LIMIT = 20;
  localparam int CSR_TIMEOUT = 200;
  localparam int ALLOC_LIMIT = 40;
  localparam int COUNTER_LAG = 8;
  localparam int FREE_LAG    = 8;

  localparam bit [5:0] ADDR_IDENT   = 6'h00;
  localparam bit [5:0] ADDR_CONTROL = 6'h01;
  localparam bit [5:0] ADDR_STATUS  = 6'h02;
  localparam bit [5:0] ADDR_BEATS   = 6'h04;
  localparam bit [5:0] ADDR_BURSTS  = 6'h09;

  // Access kinds of the back-to-back chain
  localparam int ACCESS_IDENT    = 0;
  localparam int ACCESS_READ     = 1;
  localparam int ACCESS_WRITE    = 2;
  localparam int ACCESS_STATUS   = 3;
  localparam int ACCESS_COUNTER  = 4;
  localparam int ACCESS_READONLY = 5;
  localparam int ACCESS_UNUSED   = 6;

  // Map kinds of the descriptor generator
  localparam int MAP_RANDOM      = 0;
  localparam int MAP_INTERLEAVED = 1;
  localparam int MAP_CHANNEL0    = 2;
  localparam int MAP_CHANNEL1    = 3;
  localparam int MAP_MIXED       = 4;
  localparam int MAP_BALANCED    = 5;

  // Ports
  logic                 aclk;
  logic                 dfi_clk0;
  logic                 dfi_clk1;
  logic                 reg_clk;
  logic                 scan_clk;
  logic                 aresetn;
  logic                 dfi_rst0_n;
  logic                 dfi_rst1_n;
  logic                 reg_rst_n;

  logic                 desc_valid;
  logic                 desc_ready;
  logic [7:0]           desc_id;
  logic [5:0]           desc_beats;
  logic [31:0]          desc_map;
  logic                 desc_alloc_valid;
  logic [CTX_W-1:0]     desc_ctx;
  logic [5:0]           desc_slot0;
  logic [5:0]           desc_slot1;
  logic [1:0]           desc_epoch;

  logic                 ch0_valid;
  logic [255:0]         ch0_data;
  logic [CTX_W-1:0]     ch0_ctx;
  logic [4:0]           ch0_chunk;
  logic [5:0]           ch0_slot;
  logic                 ch0_beat;
  logic                 ch0_error;
  logic                 ch0_epoch;
  logic                 ch0_drained;
  logic                 ch1_valid;
  logic [255:0]         ch1_data;
  logic [CTX_W-1:0]     ch1_ctx;
  logic [4:0]           ch1_chunk;
  logic [5:0]           ch1_slot;
  logic                 ch1_beat;
  logic                 ch1_error;
  logic                 ch1_epoch;
  logic                 ch1_drained;

  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [255:0]         axi_rdata;
  logic [7:0]           axi_rid;
  logic [1:0]           axi_rresp;
  logic                 axi_rlast;

  logic                 csr_req;
  logic                 csr_write;
  logic [5:0]           csr_addr;
  logic [31:0]          csr_wdata;
  logic                 csr_ack;
  logic [31:0]          csr_rdata;

  logic                 test_mode;
  logic                 scan_en;
  logic [15:0]          scan_in;
  logic [15:0]          scan_out;

  // Channel inputs as the controller models drive them
  logic                 ch_valid   [2];
  logic [255:0]         ch_data    [2];
  logic [CTX_W-1:0]     ch_ctx     [2];
  logic [4:0]           ch_chunk   [2];
  logic [5:0]           ch_slot    [2];
  logic                 ch_beat    [2];
  logic                 ch_error   [2];
  logic                 ch_epoch   [2];
  logic                 ch_drained [2];
  logic                 ch_stray   [2];

  assign ch0_valid   = ch_valid[0];
  assign ch0_data    = ch_data[0];
  assign ch0_ctx     = ch_ctx[0];
  assign ch0_chunk   = ch_chunk[0];
  assign ch0_slot    = ch_slot[0];
  assign ch0_beat    = ch_beat[0];
  assign ch0_error   = ch_error[0];
  assign ch0_epoch   = ch_epoch[0];
  assign ch0_drained = ch_drained[0];
  assign ch1_valid   = ch_valid[1];
  assign ch1_data    = ch_data[1];
  assign ch1_ctx     = ch_ctx[1];
  assign ch1_chunk   = ch_chunk[1];
  assign ch1_slot    = ch_slot[1];
  assign ch1_beat    = ch_beat[1];
  assign ch1_error   = ch_error[1];
  assign ch1_epoch   = ch_epoch[1];
  assign ch1_drained = ch_drained[1];

  rrm dut (
    .aclk             (aclk),
    .dfi_clk0         (dfi_clk0),
    .dfi_clk1         (dfi_clk1),
    .reg_clk          (reg_clk),
    .scan_clk         (scan_clk),
    .aresetn          (aresetn),
    .dfi_rst0_n       (dfi_rst0_n),
    .dfi_rst1_n       (dfi_rst1_n),
    .reg_rst_n        (reg_rst_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_id          (desc_id),
    .desc_beats       (desc_beats),
    .desc_map         (desc_map),
    .desc_alloc_valid (desc_alloc_valid),
    .desc_ctx         (desc_ctx),
    .desc_slot0       (desc_slot0),
    .desc_slot1       (desc_slot1),
    .desc_epoch       (desc_epoch),
    .ch0_valid        (ch0_valid),
    .ch0_data         (ch0_data),
    .ch0_ctx          (ch0_ctx),
    .ch0_chunk        (ch0_chunk),
    .ch0_slot         (ch0_slot),
    .ch0_beat         (ch0_beat),
    .ch0_error        (ch0_error),
    .ch0_epoch        (ch0_epoch),
    .ch0_drained      (ch0_drained),
    .ch1_valid        (ch1_valid),
    .ch1_data         (ch1_data),
    .ch1_ctx          (ch1_ctx),
    .ch1_chunk        (ch1_chunk),
    .ch1_slot         (ch1_slot),
    .ch1_beat         (ch1_beat),
    .ch1_error        (ch1_error),
    .ch1_epoch        (ch1_epoch),
    .ch1_drained      (ch1_drained),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Bench state
  rrm_ref_model model;
  rrm_channel   chan [2];
  rrm_desc      desc_queue[$];
  rrm_desc      desc_current;
  rrm_desc      desc_accepted[$];
  bit           desc_enable;
  int           desc_gap_permille;
  int           feed_left;
  int           feed_outstanding;
  longint       dfi_cycle;
  longint       reg_edge;
  longint       last_accept;
  longint       last_alloc;
  int           alloc_stall;
  longint       watchdog_cycles;
  string        test_name;
  real          period_ns;
  int           ctx_span;

  // Descriptor generator
  int           gen_beats[$];
  bit [7:0]     gen_ids[$];
  int           gen_map_kind;
  int           gen_order;
  int           gen_error_permille;
  int           gen_delay_max;
  bit           gen_channel;

  // R sink
  int           rready_permille;
  int           rready_backlog;
  int           rready_pattern[$];
  int           rready_index;
  int           rready_left;
  bit           rready_level;
  logic         prev_rvalid;
  logic         prev_rready;
  logic [255:0] prev_rdata;
  logic [7:0]   prev_rid;
  logic [1:0]   prev_rresp;
  logic         prev_rlast;

  // Resets, counted in edges of their own clocks
  longint       areset_fall;
  longint       areset_rise;
  longint       dfi_fall [2];
  longint       dfi_rise [2];
  longint       dfi_fall_cycle [2];
  longint       epoch_flip [2];
  bit           dfi_marked [2];
  bit           stray_enable [2];
  longint       reg_fall;
  longint       reg_rise;

  // Epoch change pending, as far as the ports show it
  bit           pend [2];
  longint       pend_fall [2];
  longint       pend_release [2];
  longint       pend_end [2];

  // CONTROL as last written
  bit           control_hold;
  longint       control_cycle;
  bit           control_write;
  bit [31:0]    control_next;
  bit [31:0]    control_value;
  longint       ack_rise_cycle;

  // STATUS as the ports show it, by cycle
  bit [31:0]    status_history[HISTORY];

  // R handshakes since the test last cleared the count
  longint       accept_first;
  longint       accept_last;
  longint       accept_count;

  // Throughput window
  bit           measuring;
  longint       measure_beats;
  longint       measure_ready;
  longint       measure_starved;

  // Window cycles with no R beat, by what held it up
  longint       lost_pipeline;
  longint       lost_late;
  longint       lost_ring;
  longint       lost_context;
  longint       lost_allocation;
  longint       lost_arrival;
  longint       stall_ring;
  longint       stall_context;
  longint       stall_allocation;
  longint       retired;
  longint       retired_history[16];
  int           free_history[2][16];

  // Extra aclk cycles for which both dfi clocks stay low
  int           dfi_stop;

  // R handshakes recorded for the symmetry sweep
  bit           record_accepts;
  longint       accept_cycles[$];

  // Generate aclk and both dfi clocks in one loop, so every second aclk edge is a dfi edge
  initial begin : clock_aclk_dfi
    realtime high_time;
    realtime low_time;
    bit      dfi_phase;
    aclk      = 0;
    dfi_clk0  = 0;
    dfi_clk1  = 0;
    dfi_phase = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_time  = period_ns - high_time;
    forever begin
      #(low_time);
      // Hold both dfi clocks low for a requested number of aclk cycles
      if (dfi_stop > 0 && !dfi_phase) dfi_stop--;
      else dfi_phase = !dfi_phase;
      dfi_clk0  = dfi_phase;
      dfi_clk1  = dfi_phase;
      aclk      = 1;
      #(high_time);
      aclk      = 0;
    end
  end

  // Offset reg_clk by an odd amount to keep its edges away from aclk edges
  initial begin : clock_reg
    reg_clk = 0;
    #3.217;
    forever #5.0 reg_clk = !reg_clk;
  end

  initial begin : bench_state
    dfi_stop       = 0;
    record_accepts = 0;
    scan_clk   = 0;
    test_mode  = 0;
    scan_en    = 0;
    scan_in    = '0;
    aresetn    = 0;
    dfi_rst0_n = 0;
    dfi_rst1_n = 0;
    reg_rst_n  = 0;
    desc_valid = 0;
    desc_id    = '0;
    desc_beats = '0;
    desc_map   = '0;
    axi_rready = 0;
    csr_req    = 0;
    csr_write  = 0;
    csr_addr   = '0;
    csr_wdata  = '0;
    for (int ch = 0; ch < 2; ch++) begin
      ch_valid[ch]       = 0;
      ch_data[ch]        = '0;
      ch_ctx[ch]         = '0;
      ch_chunk[ch]       = '0;
      ch_slot[ch]        = '0;
      ch_beat[ch]        = 0;
      ch_error[ch]       = 0;
      ch_epoch[ch]       = 0;
      ch_drained[ch]     = 1;
      ch_stray[ch]       = 0;
      dfi_fall[ch]       = 0;
      dfi_rise[ch]       = -1;
      dfi_fall_cycle[ch] = 0;
      epoch_flip[ch]     = -1;
      dfi_marked[ch]     = 1;
      stray_enable[ch]   = 0;
      pend[ch]           = 1;
      pend_fall[ch]      = 0;
      pend_release[ch]   = -1;
      pend_end[ch]       = 0;
      chan[ch]           = new();
      chan[ch].index     = ch;
    end
    model              = new();
    desc_current       = null;
    desc_enable        = 0;
    desc_gap_permille  = 0;
    feed_left          = 0;
    feed_outstanding   = 1000;
    cycle              = 0;
    errors             = 0;
    dfi_cycle          = 0;
    reg_edge           = 0;
    last_accept        = -10;
    last_alloc         = -10;
    alloc_stall        = 0;
    watchdog_cycles    = 200000;
    ctx_span           = MAX_CONTEXTS;
    gen_map_kind       = MAP_RANDOM;
    gen_order          = -1;
    gen_error_permille = 0;
    gen_delay_max      = 0;
    gen_channel        = 0;
    rready_permille    = 1000;
    rready_backlog     = 0;
    rready_index       = 0;
    rready_left        = 0;
    rready_level       = 1;
    prev_rvalid        = 0;
    prev_rready        = 0;
    prev_rdata         = '0;
    prev_rid           = '0;
    prev_rresp         = '0;
    prev_rlast         = 0;
    areset_fall        = 0;
    areset_rise        = -1;
    reg_fall           = 0;
    reg_rise           = -1;
    control_hold       = 0;
    control_cycle      = 0;
    control_write      = 0;
    control_next       = '0;
    control_value      = CONTROL_RESET;
    ack_rise_cycle     = 0;
    measuring          = 0;
    measure_beats      = 0;
    measure_ready      = 0;
    measure_starved    = 0;
    lost_pipeline      = 0;
    lost_late          = 0;
    lost_ring          = 0;
    lost_context       = 0;
    lost_allocation    = 0;
    lost_arrival       = 0;
    stall_ring         = 0;
    stall_context      = 0;
    stall_allocation   = 0;
    retired            = 0;
    retired_history    = '{default: 0};
    free_history       = '{default: '{default: RING_SLOTS}};
    accept_first       = 0;
    accept_last        = 0;
    accept_count       = 0;
  end

  // Port checks and bench models, all in one process on aclk

  function automatic bit areset_window();
    return areset_fall >= 0 && cycle > areset_fall && (areset_rise < 0 || cycle <= areset_rise + 3);
  endfunction

  function automatic bit channel_reset_active();
    return dfi_rise[0] < 0 || dfi_rise[1] < 0
        || dfi_cycle <= dfi_rise[0] + 3 || dfi_cycle <= dfi_rise[1] + 3;
  endfunction

  function automatic void check_aclk_reset();
    if (areset_fall >= 0 && cycle >= areset_fall + 4 && (areset_rise < 0 || cycle <= areset_rise + 3)) begin
      if (desc_ready !== 1'b0) fail("desc_ready high while the aclk domain is in reset");
      if (desc_alloc_valid !== 1'b0) fail("desc_alloc_valid high while the aclk domain is in reset");
      if (axi_rvalid !== 1'b0) fail("axi_rvalid high while the aclk domain is in reset");
    end
    if (areset_rise >= 0 && cycle == areset_rise + 4 && desc_ready !== 1'b1)
      fail("desc_ready low in the first cycle after aresetn");
  endfunction

  function automatic void sample_r();
    bit skip;
    skip = areset_window() || (areset_rise >= 0 && cycle == areset_rise + 4);
    if (!skip) begin
      if ($isunknown(axi_rvalid))
        fail("axi_rvalid unknown");
      else if (axi_rvalid && $isunknown({axi_rid, axi_rresp, axi_rlast}))
        fail("RID, RRESP or RLAST unknown while axi_rvalid is high");
      if (prev_rvalid === 1'b1 && prev_rready === 1'b0
          && (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata || axi_rid !== prev_rid
              || axi_rresp !== prev_rresp || axi_rlast !== prev_rlast))
        fail($sformatf("R outputs changed while axi_rready was low (RID %02h, RLAST %b)",
                       prev_rid, prev_rlast));
    end
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      model.r_accept(axi_rdata, axi_rid, axi_rresp, axi_rlast);
      if (axi_rlast === 1'b1) retired++;
      if (record_accepts) accept_cycles.push_back(cycle);
      if (accept_count == 0) accept_first = cycle;
      accept_last = cycle;
      accept_count++;
      if (measuring) measure_beats++;
    end
    if (measuring && axi_rready === 1'b1) measure_ready++;
    if (measuring && model.waiting_beats() == 0) measure_starved++;
    count_stalls(axi_rready === 1'b1 && axi_rvalid !== 1'b1);
    prev_rvalid = axi_rvalid;
    prev_rready = axi_rready;
    prev_rdata  = axi_rdata;
    prev_rid    = axi_rid;
    prev_rresp  = axi_rresp;
    prev_rlast  = axi_rlast;
  endfunction

  // Show which heads had deliverable beats in a lost cycle
  function automatic void report_lost();
    string text;
    text = "";
    for (int q = 0; q < QUEUES; q++)
      if (model.order[q].size() > 0 && model.order[q][0].deliverable > model.order[q][0].next_beat)
        text = {text, $sformatf(", queue %0d at beat %0d of %0d with %0d deliverable", q,
                                model.order[q][0].next_beat, model.order[q][0].beats,
                                model.order[q][0].deliverable - model.order[q][0].next_beat)};
    report($sformatf("no beat left although deliverable (oldest waited %0d cycles)%s", model.oldest_wait(), text));
  endfunction

  // Tell what held up a window cycle. A beat that is already deliverable
  // puts a lost cycle on the pipeline. Otherwise the cycle goes to a
  // descriptor held in the input register past its two-cycle turn, for ring
  // room, for a context, or with both there, or else to data not yet
  // returned. The block sees a freed slot or context some cycles after the
  // beat is accepted, so a shortage within the last FREE_LAG cycles counts.
  function automatic void count_stalls(bit lost);
    rrm_burst b;
    bit       held;
    bit       ring_short;
    bit       context_short;
    retired_history[cycle % 16] = retired;
    free_history[0][cycle % 16] = model.ring_free(0);
    free_history[1][cycle % 16] = model.ring_free(1);
    if (!measuring) return;
    held          = model.waiting.size() > 0 && cycle > last_accept + 2;
    ring_short    = 0;
    context_short = 0;
    if (held) begin
      b = model.waiting[0];
      for (int age = 0; age <= FREE_LAG; age++) begin
        int index;
        index = int'((cycle - age) % 16);
        if (b.count[0] > free_history[0][index] || b.count[1] > free_history[1][index]) ring_short = 1;
      end
      context_short = model.live + retired - retired_history[(cycle - FREE_LAG) % 16] >= model.contexts;
    end
    if (ring_short) stall_ring++;
    else if (context_short) stall_context++;
    else if (held) stall_allocation++;
    if (!lost) return;
    if (model.waiting_beats() > 0) begin
      lost_pipeline++;
      if (model.oldest_wait() > SLICE_CYCLES) lost_late++;
      if (lost_pipeline <= 4) report_lost();
    end else if (ring_short) begin
      lost_ring++;
    end else if (context_short) begin
      lost_context++;
    end else if (held) begin
      lost_allocation++;
    end else begin
      lost_arrival++;
    end
  endfunction

  // Queue the chunk reads of a burst in the splitter once it is allocated
  function automatic void split_burst(rrm_desc d, rrm_burst b);
    int list[$];
    chunk_order(d.order, b.chunks, list);
    foreach (list[i]) begin
      rrm_read r;
      int      k;
      int      ch;
      k  = list[i];
      ch = b.map[k];
      r  = new();
      r.setup(ch, b.ctx, k, b.chunk_slot[k], b.epoch[ch]);
      r.error[0]      = d.error_halves[2 * k];
      r.error[1]      = d.error_halves[2 * k + 1];
      r.release_cycle = cycle + longint'(d.issue_delay);
      r.parked        = d.park;
      chan[ch].splitter.push_back(r);
    end
  endfunction

  function automatic void sample_alloc();
    rrm_burst b;
    rrm_desc  d;
    int       ctx;
    if (areset_window()) return;
    if ($isunknown(desc_alloc_valid)) begin
      fail("desc_alloc_valid unknown");
      return;
    end
    if (!desc_alloc_valid) return;
    ctx = int'(desc_ctx) & (ctx_span - 1);
    if ($isunknown({desc_ctx & CTX_W'(ctx_span - 1), desc_slot0, desc_slot1, desc_epoch}))
      fail("allocation outputs unknown during desc_alloc_valid");
    for (int ch = 0; ch < 2; ch++)
      if (pend[ch] && cycle > pend_fall[ch] + 12)
        fail($sformatf("allocation while channel %0d has an epoch change pending", ch));
    if (control_hold && cycle >= control_cycle + 5)
      fail("allocation while CONTROL holds allocation");
    b = model.allocate(ctx, int'(desc_slot0), int'(desc_slot1), desc_epoch);
    d = desc_accepted.size() > 0 ? desc_accepted.pop_front() : null;
    if (b != null && d != null) split_burst(d, b);

    // Cut off a burst allocated after the model marked a channel reset. The logic enters the
    // reset on the third edge after the port falls, and an allocation made on that edge is seen
    // one edge later, so the burst was live at the assertion.
    for (int ch = 0; ch < 2; ch++)
      if (b != null && dfi_marked[ch] && cycle > dfi_fall_cycle[ch] && cycle <= dfi_fall_cycle[ch] + 4)
        model.cut_off(b, ch, dfi_fall_cycle[ch]);
    last_alloc  = cycle;
    alloc_stall = 0;
  endfunction

  function automatic void sample_desc();
    if (areset_window()) return;
    if ($isunknown(desc_ready)) begin
      fail("desc_ready unknown");
      return;
    end
    if (desc_ready && model.waiting.size() > 0)
      fail("desc_ready high while a descriptor waits for allocation");
    if (desc_ready && cycle == last_accept + 1)
      fail("desc_ready high in the cycle after an acceptance");
    if (!desc_ready && model.waiting.size() == 0 && cycle > last_accept + 1 && cycle > last_alloc + 2
        && !(areset_rise >= 0 && cycle <= areset_rise + 4))
      fail("desc_ready low although the input register is empty");
    if (desc_valid && desc_ready && desc_current != null) begin
      void'(model.accept(desc_current.id, desc_current.beats, desc_current.map));
      desc_accepted.push_back(desc_current);
      desc_current = null;
      last_accept  = cycle;
    end
  endfunction

  // Build a stray return for a channel in reset. It carries either an old
  // epoch, which would count as dropped, or the current tag of a chunk that the
  // reset marked, which would clear its error. The block must ignore both.
  function automatic rrm_read make_stray(int ch);
    rrm_read r;
    int      ctx;
    int      chunk;
    int      slot;
    if (chance(500))
      for (int q = 0; q < QUEUES; q++)
        foreach (model.order[q][i]) begin
          rrm_burst b;
          b = model.order[q][i];
          for (int k = 0; k < b.chunks; k++)
            if (b.map[k] == ch && (b.marked[2 * k] || (2 * k + 1 < b.beats && b.marked[2 * k + 1]))) begin
              r = new();
              r.setup(ch, b.ctx, k, b.chunk_slot[k], model.epoch[ch]);
              r.upper_only = chance(500);
              return r;
            end
        end
    ctx   = urange(0, model.contexts - 1);
    chunk = urange(0, 31);
    slot  = urange(0, RING_SLOTS - 1);
    r = new();
    r.setup(ch, ctx, chunk, slot, !model.epoch[ch]);
    r.upper_only = chance(500);
    return r;
  endfunction

  function automatic void sample_channels();
    for (int ch = 0; ch < 2; ch++) begin
      logic             valid;
      logic [255:0]     data;
      logic [CTX_W-1:0] ctx;
      logic [4:0]       chunk;
      logic [5:0]       slot;
      logic             half;
      logic             error;
      logic             epoch;
      bit               ignored;
      valid   = ch == 1 ? ch1_valid : ch0_valid;
      data    = ch == 1 ? ch1_data : ch0_data;
      ctx     = ch == 1 ? ch1_ctx : ch0_ctx;
      chunk   = ch == 1 ? ch1_chunk : ch0_chunk;
      slot    = ch == 1 ? ch1_slot : ch0_slot;
      half    = ch == 1 ? ch1_beat : ch0_beat;
      error   = ch == 1 ? ch1_error : ch0_error;
      epoch   = ch == 1 ? ch1_epoch : ch0_epoch;
      ignored = dfi_fall[ch] >= 0 && dfi_cycle >= dfi_fall[ch] + 3
                && (dfi_rise[ch] < 0 || dfi_cycle <= dfi_rise[ch] + 3);
      if (valid && ch_stray[ch]) begin
        if (!ignored) fail($sformatf("bench drove a stray return on channel %0d outside its reset", ch));
      end else if (valid && ignored) begin
        fail($sformatf("bench controller %0d returned a beat while its ingress is in reset", ch));
      end else if (valid) begin
        // A return within three cycles of a reset assertion may still be written,
        // so the pending epoch change counts only after that
        model.capture(ch, int'(ctx), int'(chunk), int'(slot), half, error, epoch, data,
                      pend[ch] && cycle > pend_fall[ch] + 3, !(areset_rise < 0 && cycle > areset_fall + 3));
      end
    end

    // Mark the chunks that a channel reset cut off
    for (int ch = 0; ch < 2; ch++)
      if (!dfi_marked[ch] && dfi_cycle >= dfi_fall[ch] + 1) begin
        model.channel_reset(ch, dfi_fall_cycle[ch]);
        dfi_marked[ch] = 1;
      end
    model.settle();

    // End a pending epoch change
    for (int ch = 0; ch < 2; ch++)
      if (pend[ch] && pend_release[ch] >= 0 && dfi_cycle >= pend_release[ch] + 2
          && (ch == 1 ? ch1_drained : ch0_drained) === 1'b1) begin
        pend[ch]     = 0;
        pend_end[ch] = cycle;
      end

    // Release a controller with its ingress, and inject strays while it is held
    for (int ch = 0; ch < 2; ch++) begin
      if (chan[ch].in_reset && dfi_rise[ch] >= 0 && dfi_cycle >= dfi_rise[ch] + 3) begin
        chan[ch].in_reset = 0;
        chan[ch].release_splitter();
        stray_enable[ch] = 0;
      end
      if (stray_enable[ch] && dfi_fall[ch] >= 0 && dfi_cycle >= dfi_fall[ch] + 3
          && (dfi_rise[ch] < 0 || dfi_cycle <= dfi_rise[ch] + 1) && chance(600))
        chan[ch].stray = make_stray(ch);
    end
  endfunction

  // Expect an allocation once nothing that the ports show stands in its way
  function automatic void check_allocation_progress();
    bit expected;
    expected = model.can_allocate() && !pend[0] && !pend[1] && !control_hold
               && cycle > control_cycle + 8 && !areset_window() && !channel_reset_active()
               && cycle > pend_end[0] + 16 && cycle > pend_end[1] + 16;
    alloc_stall = expected ? alloc_stall + 1 : 0;
    if (alloc_stall > ALLOC_LIMIT) begin
      fail($sformatf("no allocation for %0d cycles although ring room and a context are free (%s)",
                     ALLOC_LIMIT, model.describe()));
      alloc_stall = 0;
    end
  endfunction

  function automatic rrm_desc generate_desc();
    rrm_desc   d;
    int        beats;
    bit [7:0]  id;
    bit [31:0] map;
    int        kind;
    beats = gen_beats.size() > 0 ? gen_beats[urange(0, gen_beats.size() - 1)] : urange(1, 64);
    id    = gen_ids.size() > 0 ? gen_ids[urange(0, gen_ids.size() - 1)] : 8'(urange(0, 255));
    kind  = gen_map_kind == MAP_MIXED ? urange(MAP_INTERLEAVED, MAP_CHANNEL1) : gen_map_kind;
    case (kind)
      MAP_INTERLEAVED: map = interleaved_map(chance(500));
      MAP_BALANCED: begin
        // Alternate the channels over the chunks of all bursts together
        map = interleaved_map(gen_channel);
        gen_channel ^= 1'((beats + 1) / 2);
      end
      MAP_CHANNEL0:    map = '0;
      MAP_CHANNEL1:    map = '1;
      default:         map = random_map();
    endcase
    d = new();
    d.setup(id, beats, map, gen_order < 0 ? order_e'(urange(0, 4)) : order_e'(gen_order));
    for (int h = 0; h < 2 * ((beats + 1) / 2); h++)
      d.error_halves[h] = chance(gen_error_permille);
    d.issue_delay = urange(0, gen_delay_max);
    return d;
  endfunction

  function automatic void stop_run(string text);
    $display("BENCH FAIL: %s", text);
    $fatal(1, "run failed");
  endfunction

  always @(posedge aclk) begin : bench_aclk
    bit dfi_edge;
    cycle++;
    dfi_edge = dfi_clk0 === 1'b1;
    if (dfi_edge) dfi_cycle++;

    // Invert an epoch bit on the edge at which the logic leaves a channel reset
    for (int ch = 0; ch < 2; ch++)
      if (cycle == epoch_flip[ch]) begin
        model.epoch[ch] = !model.epoch[ch];
        epoch_flip[ch]  = -1;
      end

    // Check the outputs once the reset has acted
    if (cycle >= 4) begin
      check_aclk_reset();
      sample_r();
      sample_alloc();
      sample_desc();
    end
    if (dfi_edge) sample_channels();
    if (areset_fall >= 0 && cycle == areset_fall + 3) begin
      model.clear();
      desc_accepted.delete();
      // A splitter that holds its reads keeps them through aresetn
      if (!chan[0].issue_hold) chan[0].splitter.delete();
      if (!chan[1].issue_hold) chan[1].splitter.delete();
    end
    check_allocation_progress();
    model.record_history();
    status_history[int'(cycle % HISTORY)] = status_value();

    // Drive the descriptor port. The null test stands alone, because in a
    // compound condition here it is dropped by Verilator 5.046.
    if (desc_enable) begin
      if (desc_current == null) begin
        if (desc_queue.size() == 0 && feed_left != 0 && chan[0].outstanding() < feed_outstanding
            && chan[1].outstanding() < feed_outstanding) begin
          desc_queue.push_back(generate_desc());
          if (feed_left > 0) feed_left--;
        end
        if (desc_queue.size() > 0 && !chance(desc_gap_permille)) desc_current = desc_queue.pop_front();
      end
    end
    if (desc_enable && desc_current != null) begin
      desc_valid <= 1'b1;
      desc_id    <= desc_current.id;
      desc_beats <= 6'(desc_current.beats - 1);
      desc_map   <= desc_current.map;
    end else begin
      desc_valid <= 1'b0;
    end

    // Drive axi_rready
    if (rready_backlog > 0) begin
      axi_rready <= model.waiting_beats() >= rready_backlog;
    end else if (rready_pattern.size() > 0) begin
      if (rready_left == 0) begin
        rready_level = rready_pattern[rready_index] > 0;
        rready_left  = rready_level ? rready_pattern[rready_index] : -rready_pattern[rready_index];
        rready_index = (rready_index + 1) % rready_pattern.size();
      end
      axi_rready <= rready_level;
      rready_left--;
    end else begin
      axi_rready <= chance(rready_permille);
    end

    // Issue reads and drive the channels
    chan[0].issue();
    chan[1].issue();
    if (dfi_edge)
      for (int ch = 0; ch < 2; ch++) begin
        chan[ch].step();
        ch_valid[ch]   <= chan[ch].out_valid;
        ch_stray[ch]   <= chan[ch].out_stray;
        ch_drained[ch] <= chan[ch].out_drained;
        if (chan[ch].out_valid) begin
          ch_data[ch]  <= chan[ch].out_data;
          ch_ctx[ch]   <= CTX_W'(chan[ch].out_ctx);
          ch_chunk[ch] <= 5'(chan[ch].out_chunk);
          ch_slot[ch]  <= 6'(chan[ch].out_slot);
          ch_beat[ch]  <= chan[ch].out_half;
          ch_error[ch] <= chan[ch].out_error;
          ch_epoch[ch] <= chan[ch].out_epoch;
        end
      end

    if (errors >= ERROR_LIMIT) stop_run($sformatf("stopped after %0d errors", errors));
    if (cycle > watchdog_cycles)
      stop_run($sformatf("watchdog: test %s still running after %0d cycles (%s)",
                         test_name, watchdog_cycles, model.describe()));
  end

  // Register port

  always @(posedge reg_clk) begin : bench_reg
    reg_edge++;
    // End the freeze on the edge at which reg_rst_n resets CONTROL
    if (reg_edge == reg_fall + 3) model.set_freeze(0);
    if (reg_fall >= 0 && reg_edge >= reg_fall + 4 && (reg_rise < 0 || reg_edge <= reg_rise + 3)
        && csr_ack !== 1'b0)
      fail("csr_ack high while the register block is in reset");
  end

  // Apply a CONTROL write at the rise of its acknowledge
  always @(posedge csr_ack) begin
    ack_rise_cycle = cycle;
    if (control_write) begin
      control_hold   = control_next[1];
      control_value  = control_next & CONTROL_BITS;
      model.set_freeze(control_next[2]);
      control_cycle  = cycle;
      control_write  = 0;
    end
  end

  // Drive on the falling edge of reg_clk and sample on the rising edge. A
  // drive on the rising edge is seen on that same edge by one simulator and
  // on the next by another.
  task automatic register_access(input bit write, input bit [5:0] addr, input bit [31:0] wdata,
                                 output bit [31:0] rdata, output longint req_cycle);
    int waited;
    control_write = write && addr == ADDR_CONTROL;
    control_next  = wdata;
    @(negedge reg_clk);
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = wdata;
    req_cycle = cycle;
    waited    = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT);
    rdata = csr_rdata;
    if (csr_ack !== 1'b1) fail($sformatf("no csr_ack for the access to 0x%02h", addr));
    else if (!write && $isunknown(csr_rdata)) fail($sformatf("csr_rdata unknown for 0x%02h", addr));
    @(negedge reg_clk);
    csr_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
    if (csr_ack !== 1'b0) fail("csr_ack stays high after csr_req fell");
  endtask

  task automatic read_register(input bit [5:0] addr, output bit [31:0] value);
    longint req_cycle;
    register_access(0, addr, '0, value, req_cycle);
  endtask

  task automatic write_register(input bit [5:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    longint    req_cycle;
    register_access(1, addr, value, unused, req_cycle);
  endtask

  task automatic expect_register(input bit [5:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] value;
    read_register(addr, value);
    if (value !== expected) fail($sformatf("%s = 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // Accept any counter value of the access window, since the counter may move during it
  task automatic expect_counter(input int index, input bit exact);
    bit [31:0]       value;
    longint          req_cycle;
    longint unsigned low;
    longint unsigned high;
    register_access(0, 6'(ADDR_BEATS + index), '0, value, req_cycle);
    high = model.counter_high(index);
    low  = exact ? model.counter_low(index) : model.count_at(index, req_cycle - COUNTER_LAG);
    if (value < 32'(low) || value > 32'(high))
      fail($sformatf("counter 0x%02h = %0d, expected %0d to %0d", ADDR_BEATS + index, value, low, high));
  endtask

  task automatic check_counters(input string when);
    bit [31:0] beats;
    bit [31:0] bypass;
    report($sformatf("%s: checking counters (%0d beats, %0d bursts, %0d/%0d dropped, %0d error beats)",
                     when, model.count[CNT_BEATS], model.count[CNT_BURSTS], model.count[CNT_DROP0],
                     model.count[CNT_DROP1], model.count[CNT_ERRORS]));
    foreach (model.count[i])
      if (i != CNT_BYPASS) expect_counter(i, 1);
    read_register(6'(ADDR_BEATS + CNT_BEATS), beats);
    read_register(6'(ADDR_BEATS + CNT_BYPASS), bypass);
    if (bypass > beats) fail($sformatf("BYPASS_BEATS %0d exceeds BEATS %0d", bypass, beats));
  endtask

  function automatic bit [31:0] status_value();
    return {20'd0, pend[1], pend[0], model.epoch, 8'(model.live)};
  endfunction

  // Resets

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge aclk);
  endtask

  // Stop the controllers at a chunk boundary first. A chunk that straddled
  // the reset would return its upper half to a burst that no longer exists.
  task automatic pulse_aresetn(input int length);
    chan[0].hold = 1;
    chan[1].hold = 1;
    @(negedge aclk);
    while (chan[0].current != null || chan[1].current != null || chan[0].out_valid || chan[1].out_valid)
      @(negedge aclk);
    aresetn      = 0;
    areset_fall  = cycle;
    areset_rise  = -1;
    desc_enable  = 0;
    pend         = '{1, 1};
    pend_fall    = '{cycle, cycle};
    pend_release = '{-1, -1};
    chan[0].splitter.delete();
    chan[1].splitter.delete();
    repeat (length) @(negedge aclk);
    aresetn      = 1;
    areset_rise  = cycle;
    model.epoch  = ~model.epoch;
    pend_release = '{dfi_cycle, dfi_cycle};
  endtask

  // Restart the controllers so that the first beat lands in the first cycle after the reset
  task automatic resume_controllers();
    for (int ch = 0; ch < 2; ch++) begin
      chan[ch].resume_cycle = areset_rise + 2;
      chan[ch].hold         = 0;
    end
  endtask

  task automatic pulse_channel_reset(input int ch, input int dfi_cycles);
    @(negedge aclk);
    if (ch == 0) dfi_rst0_n = 0;
    else dfi_rst1_n = 0;
    dfi_fall[ch]       = dfi_cycle;
    dfi_rise[ch]       = -1;
    dfi_fall_cycle[ch] = cycle;
    dfi_marked[ch]     = 0;
    pend[ch]           = 1;
    pend_fall[ch]      = cycle;
    pend_release[ch]   = -1;
    chan[ch].reset_controller();
    repeat (2 * dfi_cycles) @(negedge aclk);
    if (ch == 0) dfi_rst0_n = 1;
    else dfi_rst1_n = 1;
    dfi_rise[ch]      = dfi_cycle;
    epoch_flip[ch]    = cycle + 3;
    pend_release[ch]  = dfi_cycle;
  endtask

  task automatic pulse_reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n      = 0;
    reg_fall       = reg_edge;
    reg_rise       = -1;
    control_hold   = 0;
    control_value  = CONTROL_RESET;
    control_cycle  = cycle + 64;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_rise  = reg_edge;
  endtask

  // Release the channels first, so both epoch bits start at 1
  task automatic initial_reset();
    #60.0;
    @(negedge aclk);
    dfi_rst0_n = 1;
    dfi_rst1_n = 1;
    dfi_rise   = '{dfi_cycle, dfi_cycle};
    repeat (16) @(negedge aclk);
    aresetn      = 1;
    areset_rise  = cycle;
    model.epoch  = 2'b11;
    pend_release = '{dfi_cycle, dfi_cycle};
    @(negedge reg_clk);
    reg_rst_n = 1;
    reg_rise  = reg_edge;
    repeat (6) @(negedge reg_clk);
    report($sformatf("reset done, aclk period %0.3f ns", period_ns));
    read_contexts();
  endtask

  // Read the number of contexts from IDENT, since the block may be built with 64 to 128
  task automatic read_contexts();
    bit [31:0] value;
    read_register(ADDR_IDENT, value);
    if (value[31:8] !== IDENT_BUILT[31:8] || value[7:0] < 63 || value[7:0] > 127) begin
      fail($sformatf("IDENT = 0x%08h", value));
      return;
    end
    model.contexts = value[7:0] + 1;
    ctx_span = 1;
    while (ctx_span < model.contexts) ctx_span *= 2;
    report($sformatf("IDENT 0x%08h: %0d contexts", value, model.contexts));
  endtask

  // Stimulus helpers

  task automatic set_channels(input int latency_min, input int latency_max, input int window,
                              input int gap_permille);
    for (int ch = 0; ch < 2; ch++) begin
      chan[ch].latency_min  = latency_min;
      chan[ch].latency_max  = latency_max;
      chan[ch].window       = window;
      chan[ch].gap_permille = gap_permille;
    end
  endtask

  task automatic send(input rrm_desc d);
    desc_queue.push_back(d);
    desc_enable = 1;
  endtask

  function automatic rrm_desc directed(bit [7:0] id, int beats, bit [31:0] map, order_e order,
                                       bit [63:0] error_halves = '0);
    rrm_desc d;
    d = new();
    d.setup(id, beats, map, order);
    d.error_halves = error_halves;
    return d;
  endfunction

  // Hold the reads of a burst in the controllers until unpark() lets them go
  function automatic rrm_desc parked(bit [7:0] id, int beats, bit [31:0] map);
    rrm_desc d;
    d = directed(id, beats, map, ORDER_FORWARD);
    d.park = 1;
    return d;
  endfunction

  function automatic void unpark(int ctx);
    chan[0].unpark(ctx);
    chan[1].unpark(ctx);
  endfunction

  function automatic bit burst_arrived(rrm_burst b);
    for (int beat = 0; beat < b.beats; beat++)
      if (!b.arrived[beat]) return 0;
    return 1;
  endfunction

  // Wait until the model counts enough deliverable beats and no descriptor is left to send
  task automatic wait_deliverable(input int beats, input int limit, input string when);
    int waited;
    waited = 0;
    while ((model.waiting_beats() < beats || desc_queue.size() > 0 || desc_current != null) && waited < limit) begin
      @(negedge aclk);
      waited++;
    end
    if (model.waiting_beats() < beats)
      fail($sformatf("%s: %0d of %0d beats deliverable after %0d cycles", when, model.waiting_beats(), beats, limit));
  endtask

  function automatic bit traffic_idle();
    return model.idle() && desc_queue.size() == 0 && desc_current == null && feed_left == 0
           && desc_accepted.size() == 0 && chan[0].empty() && chan[1].empty();
  endfunction

  task automatic wait_idle(input int limit, input string when);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(negedge aclk);
      waited++;
    end
    if (!traffic_idle())
      fail($sformatf("%s: traffic still open after %0d cycles: %s", when, limit, model.describe()));
    else
      report($sformatf("%s: all traffic done", when));
  endtask

  // Let the input register empty, so that no allocation races a channel reset
  task automatic quiesce_descriptors(input string when);
    int waited;
    feed_left = 0;
    waited    = 0;
    while ((desc_current != null || desc_queue.size() > 0 || model.waiting.size() > 0) && waited < 5000) begin
      @(negedge aclk);
      waited++;
    end
    if (model.waiting.size() > 0) fail($sformatf("%s: the input register did not empty", when));
  endtask

  task automatic wait_allocated(input longint count, input int limit, output int waited);
    waited = 0;
    while (model.count[CNT_BURSTS] < count && waited < limit) begin
      @(negedge aclk);
      waited++;
    end
  endtask

  // Fill every context but the given number with parked one-chunk bursts on
  // channel 0, in queues 0 to 14
  task automatic fill_contexts(input int spare);
    int     waited;
    longint bursts;
    bursts = model.count[CNT_BURSTS];
    for (int i = 0; i < model.contexts - spare; i++) send(parked(8'({4'(i / 15), 4'(i % 15)}), 2, '0));
    wait_allocated(bursts + model.contexts - spare, 4000, waited);
    if (model.live != model.contexts - spare)
      fail($sformatf("%0d bursts live, expected %0d", model.live, model.contexts - spare));
  endtask

  task automatic wait_returned(input int ch, input int limit, input string when);
    int waited;
    waited = 0;
    while (!chan[ch].empty() && waited < limit) begin
      @(negedge aclk);
      waited++;
    end
    if (!chan[ch].empty()) fail($sformatf("%s: controller %0d still holds reads", when, ch));
  endtask

  task automatic wait_pending_end(input int ch, input int limit, input string when);
    int waited;
    waited = 0;
    while (pend[ch] && waited < limit) begin
      @(negedge aclk);
      waited++;
    end
    if (pend[ch]) fail($sformatf("%s: epoch change of channel %0d still pending", when, ch));
  endtask

  // Tests

  // Sustained load on both channels, and the throughput figure. Both channels
  // together deliver exactly one beat per cycle, so the window starts with a
  // backlog in the slices, and the master keeps at most 16 chunks outstanding
  // per channel to leave ring room for it. Four queues keep the ring heads
  // moving, because with sixteen the round-robin drains the oldest burst too
  // slowly and the rings fill with freed slots behind it.
  task automatic test_workload();
    real percent;
    set_channels(12, 40, 4, 0);
    gen_beats        = '{2, 4, 4, 8, 8, 8, 16};
    gen_ids.delete();
    for (int i = 0; i < 256; i++)
      if (i % QUEUES < 4) gen_ids.push_back(8'(i));
    gen_map_kind     = MAP_INTERLEAVED;
    gen_order        = ORDER_ANY;
    feed_outstanding = 16;
    rready_backlog   = 160;
    feed_left        = -1;
    desc_enable      = 1;
    report("workload: building a backlog of deliverable beats");
    wait_cycles(1500);
    rready_backlog  = 0;
    rready_permille = 1000;
    report("workload: axi_rready high, settling");
    wait_cycles(200);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    measuring = 1;
    wait_cycles(6000);
    measuring = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    percent = 100.0 * measure_beats / (measure_ready > 0 ? measure_ready : 1);
    report($sformatf("workload: %0d beats in %0d cycles with axi_rready high, %0d cycles with no beat deliverable",
                     measure_beats, measure_ready, measure_starved));
    $display("FIGURE throughput_pct %0.2f", percent);
    feed_left = 0;
    wait_idle(4000, "workload");
    check_counters("workload");
  endtask

  // Hold axi_rready high, let the block settle, then count a window and
  // print its figures. Lost cycles are counted by what held them up.
  task automatic measure_window(input string name, input int settle, input int length, input bit diagnose,
                                output bit short);
    real    percent;
    int     backlog;
    longint returned;
    rready_backlog  = 0;
    rready_permille = 1000;
    report($sformatf("%s: axi_rready high, settling", name));
    wait_cycles(settle);

    // Count the window
    measure_beats    = 0;
    measure_ready    = 0;
    lost_pipeline    = 0;
    lost_late        = 0;
    lost_ring        = 0;
    lost_context     = 0;
    lost_allocation  = 0;
    lost_arrival     = 0;
    stall_ring       = 0;
    stall_context    = 0;
    stall_allocation = 0;
    backlog          = model.waiting_beats();
    returned         = chan[0].chunks_returned + chan[1].chunks_returned;
    measuring        = 1;
    wait_cycles(length);
    measuring = 0;
    returned  = chan[0].chunks_returned + chan[1].chunks_returned - returned;

    // Print the figures
    percent = 100.0 * measure_beats / (measure_ready > 0 ? measure_ready : 1);
    report($sformatf("%s: %0d beats in %0d cycles with axi_rready high", name, measure_beats, measure_ready));
    report($sformatf("%s: %0d chunks returned, %0d beats deliverable at the start and %0d at the end", name,
                     returned, backlog, model.waiting_beats()));
    report($sformatf("%s: descriptor held for ring room in %0d cycles, for a context in %0d, with both in %0d",
                     name, stall_ring, stall_context, stall_allocation));
    report($sformatf("%s: %0d cycles with no beat: %0d with a deliverable beat (%0d of them past the slice limit), %0d waiting for ring room, %0d for a context, %0d for the allocation and %0d for returns",
                     name, measure_ready - measure_beats, lost_pipeline, lost_late, lost_ring, lost_context,
                     lost_allocation, lost_arrival));
    $display("FIGURE %s_throughput_pct %0.2f", name, percent);
    if (diagnose) begin
      $display("FIGURE %s_lost_ring_room %0d", name, lost_ring);
      $display("FIGURE %s_lost_context %0d", name, lost_context);
      $display("FIGURE %s_lost_pipeline %0d", name, lost_pipeline);
    end
    short = measure_beats < measure_ready;
  endtask

  // Check the controllers against their reorder span
  function automatic void check_span(string name);
    for (int ch = 0; ch < 2; ch++) begin
      report($sformatf("%s: controller %0d returned %0d chunks, none overtaken by more than %0d later ones",
                       name, ch, chan[ch].picked, chan[ch].most_overtaken));
      if (chan[ch].most_overtaken > chan[ch].span - 1)
        fail($sformatf("%s: controller %0d let %0d later chunks overtake one, span %0d", name, ch,
                       chan[ch].most_overtaken, chan[ch].span));
    end
  endfunction

  // Drain the traffic, then fail a run whose window lost a cycle
  task automatic finish_window(input string name, input bit short);
    feed_left = 0;
    wait_idle(6000, name);
    check_span(name);
    check_counters(name);
    if (short) begin
      fail($sformatf("%s: throughput %0d beats in %0d cycles, below one beat per cycle", name, measure_beats,
                     measure_ready));
      $error("%s: throughput below 100%%", name);
    end
  endtask

  // One ID with one-chunk bursts. The bursts alternate between the channels,
  // and each controller returns in order with a fixed latency, so together
  // they return one beat per cycle once the descriptor port takes a burst in
  // every second cycle.
  task automatic test_single_id();
    bit short;
    set_channels(12, 12, 1, 0);
    chan[0].span     = 1;
    chan[1].span     = 1;
    gen_beats        = '{2};
    gen_ids          = '{8'h3C};
    gen_map_kind     = MAP_BALANCED;
    gen_order        = ORDER_FORWARD;
    feed_outstanding = 1000;
    rready_backlog   = 48;
    feed_left        = -1;
    desc_enable      = 1;
    report("single_id: building a backlog of deliverable beats");
    wait_cycles(1000);
    measure_window("single_id", 300, 6000, 0, short);
    finish_window("single_id", short);
  endtask

  // Sixteen IDs, one per queue, with even bursts of 2 to 64 beats. Odd
  // bursts are left out, because their discarded halves take channel edges
  // and the channels could then not return one beat per cycle. Each
  // controller returns any ready chunk among the next span it was given, so
  // no chunk is overtaken by more than span - 1 later ones (+span=N, 16 by
  // default). The backlog fills the rings, and the block needs about 1,000
  // cycles after axi_rready goes high to return to full rate on both
  // channels, so the window starts 2,000 cycles later.
  task automatic test_sixteen_ids();
    bit short;
    int span;
    if (!$value$plusargs("span=%d", span)) span = 16;
    set_channels(16, 16, 1, 0);
    chan[0].span = span;
    chan[1].span = span;
    gen_beats.delete();
    for (int beats = 2; beats <= 64; beats += 2) gen_beats.push_back(beats);
    gen_ids.delete();
    for (int queue = 0; queue < QUEUES; queue++) gen_ids.push_back(8'(17 * queue));
    gen_map_kind     = MAP_BALANCED;
    gen_order        = ORDER_FORWARD;
    feed_outstanding = 1000;
    rready_backlog   = 160;
    feed_left        = -1;
    desc_enable      = 1;
    report($sformatf("sixteen_ids: reorder span %0d, building a backlog of deliverable beats", span));
    wait_cycles(1500);
    measure_window("sixteen_ids", 2000, 6000, 1, short);
    finish_window("sixteen_ids", short);
  endtask

  // Slice and bypass beats of one ID take turns
  task automatic test_alternate();
    chan[0].latency_min = 14;
    chan[0].latency_max = 14;
    chan[1].latency_min = 8;
    chan[1].latency_max = 8;
    chan[0].window      = 1;
    chan[1].window      = 1;
    gen_beats    = '{8, 10, 12, 16, 7, 15};
    gen_ids      = '{8'h25, 8'h35};
    gen_map_kind = MAP_MIXED;
    gen_order    = ORDER_PAIRS;
    report("alternate: queue 5 with axi_rready high");
    feed_left   = 60;
    desc_enable = 1;
    wait_idle(6000, "alternate, ready");
    report("alternate: queues 5 and 10 with back-pressure");
    gen_ids         = '{8'h25, 8'h35, 8'h4A};
    rready_permille = 700;
    feed_left       = 60;
    wait_idle(8000, "alternate, back-pressure");
    check_counters("alternate");
  endtask

  // Long slice drains under every short stall pattern
  task automatic test_backpressure();
    set_channels(6, 10, 1, 0);
    gen_beats      = '{64, 64, 32};
    gen_map_kind   = MAP_MIXED;
    gen_order      = ORDER_FIRST_LAST;
    rready_pattern = '{6, -1, 6, -2, 6, -3, 6, -4, 12, -60, 8, -1, 1, -1, 1, -2, 3, -1, 2};
    report("backpressure: 64-beat bursts that drain from the slices");
    feed_left   = 30;
    desc_enable = 1;
    wait_idle(20000, "backpressure");
    rready_pattern.delete();
    drain_queues();
    check_counters("backpressure");
  endtask

  // Drain a backlog of four 8-beat bursts from each queue in turn. Once every
  // beat is deliverable and axi_rready stays high, the block must send one
  // beat in every cycle, as it does at full rate.
  task automatic drain_queues();
    set_channels(4, 4, 1, 0);
    for (int queue = 0; queue < QUEUES; queue++) begin
      rready_permille = 0;
      for (int i = 0; i < 4; i++)
        send(directed(8'({i[3:0], queue[3:0]}), 8, interleaved_map(i % 2 == 1), ORDER_REVERSE));
      wait_deliverable(32, 2000, $sformatf("backpressure, queue %0d", queue));
      accept_count    = 0;
      rready_permille = 1000;
      wait_idle(400, $sformatf("backpressure, queue %0d drain", queue));
      report($sformatf("backpressure: queue %0d sent %0d beats in %0d cycles", queue, accept_count,
                       accept_last - accept_first + 1));
      if (accept_count != 32 || accept_last - accept_first != 31)
        fail($sformatf("queue %0d drained %0d deliverable beats in %0d cycles, expected 32 in 32", queue,
                       accept_count, accept_last - accept_first + 1));
    end
  endtask

  // Odd bursts that wrap both slot rings several times
  task automatic test_odd_wrap();
    set_channels(8, 30, 8, 100);
    gen_beats       = '{1, 1, 1, 3, 3, 3, 5, 5, 7, 9, 11, 13, 15, 33, 63};
    gen_map_kind    = MAP_RANDOM;
    gen_order       = ORDER_ANY;
    rready_permille = 900;
    report("odd_wrap: 400 odd bursts");
    feed_left   = 400;
    desc_enable = 1;
    wait_idle(20000, "odd_wrap");
    report($sformatf("odd_wrap: ring 0 wrapped %0d times, ring 1 %0d times", model.wraps[0], model.wraps[1]));
    if (model.wraps[0] < 3 || model.wraps[1] < 3) fail("odd_wrap: a ring wrapped fewer than three times");
    odd_reuse();
    check_counters("odd_wrap");
  endtask

  // Pass 1-beat and 3-beat bursts on channel 1 through the one context that
  // parked bursts leave free, so each burst reuses the context of the last
  // and ring 1 wraps behind the discarded upper halves
  task automatic odd_reuse();
    int     sizes[6];
    int     ctx;
    int     waited;
    longint bursts;
    sizes = '{1, 3, 3, 1, 1, 3};
    set_channels(2, 6, 4, 0);
    rready_permille = 1000;
    report("odd_wrap: 1-beat and 3-beat bursts through a single free context");
    fill_contexts(1);
    ctx = -1;
    for (int i = 0; i < 96; i++) begin
      rrm_burst b;
      bursts = model.count[CNT_BURSTS];
      send(directed(8'({4'(i), 4'hF}), sizes[i % 6], '1, i % 4 < 2 ? ORDER_REVERSE : ORDER_FORWARD));
      wait_allocated(bursts + 1, 400, waited);
      if (model.count[CNT_BURSTS] == bursts) begin
        fail("odd_wrap: a burst was not allocated into the free context");
        break;
      end
      b = model.order[15][model.order[15].size() - 1];
      if (ctx >= 0 && b.ctx != ctx)
        fail($sformatf("odd_wrap: %s allocated while only ctx %0d was free", b.name(), ctx));
      ctx = b.ctx;
    end
    wait_idle_queue(15, 400, "odd_wrap, single context");
    report($sformatf("odd_wrap: ring 1 wrapped %0d times through ctx %0d", model.wraps[1], ctx));
    unpark(-1);
    wait_idle(4000, "odd_wrap, single context");
  endtask

  task automatic wait_idle_queue(input int queue, input int limit, input string when);
    int waited;
    waited = 0;
    while (model.order[queue].size() > 0 && waited < limit) begin
      @(negedge aclk);
      waited++;
    end
    if (model.order[queue].size() > 0) fail($sformatf("%s: queue %0d did not drain", when, queue));
  endtask

  // Error beats on the bypass and on the slice path
  task automatic test_errors();
    set_channels(6, 6, 1, 0);
    report("errors: in-order returns through the bypass");
    send(directed(8'h01, 2, '0, ORDER_FORWARD, 64'h1));
    send(directed(8'h02, 2, '1, ORDER_FORWARD, 64'h2));
    send(directed(8'h03, 8, interleaved_map(0), ORDER_FORWARD, 64'h84));
    send(directed(8'h04, 5, '0, ORDER_FORWARD, 64'h30));
    send(directed(8'h05, 3, '1, ORDER_FORWARD, 64'h8));
    send(directed(8'h06, 16, interleaved_map(1), ORDER_FORWARD, 64'hFFFF));
    wait_idle(2000, "errors, bypass");
    report("errors: out-of-order returns through the slices");
    send(directed(8'h11, 8, '0, ORDER_FIRST_LAST, 64'h24));
    send(directed(8'h12, 12, '1, ORDER_REVERSE, 64'h801));
    send(directed(8'h13, 9, interleaved_map(0), ORDER_FIRST_LAST, 64'h3C0));
    send(directed(8'h14, 64, interleaved_map(1), ORDER_FIRST_LAST, 64'h8000_0000_0000_0204));
    wait_idle(2000, "errors, slices");
    report("errors: random error beats in random order");
    set_channels(6, 30, 8, 50);
    gen_beats          = '{};
    gen_order          = -1;
    gen_error_permille = 60;
    rready_permille    = 800;
    feed_left          = 120;
    desc_enable        = 1;
    wait_idle(12000, "errors, random");
    check_counters("errors");
  endtask

  // aresetn alone during traffic, then two pulses within one read latency
  task automatic test_reset_aclk();
    bit [31:0] value;
    longint    req_cycle;
    longint    ack_cycle;
    int        old_reads[2];

    set_channels(20, 60, 8, 0);
    gen_beats       = '{1, 2, 4, 8, 16};
    gen_map_kind    = MAP_RANDOM;
    gen_order       = -1;
    rready_permille = 800;
    feed_left       = -1;
    desc_enable     = 1;
    report("reset_aclk: traffic before the reset");
    wait_cycles(1500);
    chan[0].hold = 1;
    chan[1].hold = 1;
    wait_cycles(100);

    // Reset with reads still held by both controllers
    old_reads = '{chan[0].pool.size(), chan[1].pool.size()};
    report($sformatf("reset_aclk: aresetn with %0d/%0d reads held by the controllers",
                     old_reads[0], old_reads[1]));
    fork
      pulse_aresetn(24);
      begin
        // Read an aclk register, which must wait for the end of the reset
        wait_cycles(8);
        register_access(0, ADDR_BEATS, '0, value, req_cycle);
        ack_cycle = ack_rise_cycle;
      end
    join
    if (ack_cycle < areset_rise + 3)
      fail($sformatf("BEATS read acknowledged at cycle %0d, before aresetn ended", ack_cycle));
    if (value != 0) fail($sformatf("BEATS = %0d after aresetn", value));

    // Offer a descriptor in the first cycle after the reset. A few old reads
    // return at once, and the rest keep the epoch change pending for STATUS.
    while (cycle < areset_rise + 2) @(negedge aclk);
    feed_left      = -1;
    desc_enable    = 1;
    chan[0].budget = 2;
    chan[1].budget = 2;
    resume_controllers();
    report("reset_aclk: old reads return and must be dropped");
    wait_cycles(30);
    if (old_reads[0] > 2 && old_reads[1] > 2) begin
      read_register(ADDR_STATUS, value);
      if (value !== {20'd0, 2'b11, model.epoch, 8'd0})
        fail($sformatf("STATUS = 0x%08h while old reads are held, expected 0x%08h", value,
                       {20'd0, 2'b11, model.epoch, 8'd0}));
    end
    chan[0].budget = -1;
    chan[1].budget = -1;
    wait_cycles(1000);
    feed_left = 0;
    wait_idle(6000, "reset_aclk, first reset");
    check_counters("reset_aclk, first reset");
    if (model.count[CNT_DROP0] == 0 || model.count[CNT_DROP1] == 0)
      fail("reset_aclk: no old return was dropped on one of the channels");

    // Pulse twice within one read latency
    set_channels(150, 250, 8, 0);
    feed_left   = -1;
    desc_enable = 1;
    wait_cycles(400);
    report($sformatf("reset_aclk: first of two pulses, %0d/%0d reads held",
                     chan[0].pool.size() + chan[0].splitter.size(),
                     chan[1].pool.size() + chan[1].splitter.size()));
    pulse_aresetn(16);
    while (cycle < areset_rise + 2) @(negedge aclk);
    resume_controllers();
    wait_cycles(40);
    chan[0].hold = 1;
    chan[1].hold = 1;
    wait_cycles(8);
    expect_counter(CNT_DROP0, 1);
    expect_counter(CNT_DROP1, 1);
    report($sformatf("reset_aclk: second pulse, %0d/%0d old reads still held", chan[0].pool.size(),
                     chan[1].pool.size()));
    model.tolerate_stale = 1;
    pulse_aresetn(16);
    while (cycle < areset_rise + 2) @(negedge aclk);
    resume_controllers();
    feed_left   = -1;
    desc_enable = 1;
    wait_cycles(600);
    feed_left = 0;
    set_channels(20, 60, 8, 0);
    wait_idle(8000, "reset_aclk, two pulses");
    report($sformatf("reset_aclk: %0d/%0d old returns carried the current epoch again",
                     model.stale[0], model.stale[1]));
    for (int ch = 0; ch < 2; ch++) begin
      read_register(6'(ADDR_BEATS + CNT_DROP0 + ch), value);
      if (value < model.count[CNT_DROP0 + ch] || value > model.count[CNT_DROP0 + ch] + model.stale[ch])
        fail($sformatf("DROPPED%0d = %0d, expected %0d to %0d", ch, value, model.count[CNT_DROP0 + ch],
                       model.count[CNT_DROP0 + ch] + model.stale[ch]));
    end
    foreach (model.count[i])
      if (i != CNT_BYPASS && i != CNT_DROP0 && i != CNT_DROP1) expect_counter(i, 1);

    model.tolerate_stale = 0;
    return_during_aresetn();
    overlapping_resets();
  endtask

  // Return a read of a live burst while aresetn is asserted. The return
  // carries the current epoch bit, so only the pending epoch change drops it,
  // and the counters are held in reset while it arrives.
  task automatic return_during_aresetn();
    int     waited;
    longint returned;
    set_channels(4, 4, 1, 0);
    rready_permille = 1000;
    report("reset_aclk: a 1-beat burst on channel 1 returns during aresetn");
    send(parked(8'h4C, 1, '1));
    wait_allocated(model.count[CNT_BURSTS] + 1, 400, waited);
    waited = 0;
    while (chan[1].pool.size() == 0 && waited < 100) begin
      @(negedge aclk);
      waited++;
    end
    if (chan[1].pool.size() != 1) fail("reset_aclk: the read did not reach controller 1");
    returned = -1;
    fork
      pulse_aresetn(30);
      begin
        while (!(areset_rise < 0 && cycle >= areset_fall + 6)) @(negedge aclk);
        unpark(-1);
        chan[1].hold = 0;
        while (!chan[1].empty() || chan[1].out_valid) @(negedge aclk);
        returned = cycle;
      end
    join
    report($sformatf("reset_aclk: the read returned by cycle %0d, aresetn rose at %0d", returned, areset_rise));
    if (returned < 0 || returned > areset_rise - 4) fail("reset_aclk: the read did not return during aresetn");
    while (cycle < areset_rise + 2) @(negedge aclk);
    accept_count = 0;
    resume_controllers();
    wait_pending_end(1, 400, "reset_aclk, return during aresetn");
    wait_cycles(100);
    if (accept_count != 0) fail($sformatf("reset_aclk: %0d beats left after aresetn", accept_count));
    expect_counter(CNT_DROP1, 1);
    expect_register(ADDR_STATUS, status_value(), "STATUS after a return during aresetn");
  endtask

  // Hold a channel 0 read in the splitter through aresetn with a reset of
  // channel 0 inside it. Epoch bit 0 is cleared and then inverted, so a read
  // tagged with 1 carries the current bit again when it is issued.
  task automatic overlapping_resets();
    int     waited;
    longint bursts;
    longint dropped;
    bit [1:0] old_epoch;
    set_channels(4, 4, 1, 0);
    rready_permille = 1000;
    if (model.epoch[0] == 1'b0) begin
      report("reset_aclk: dfi_rst0_n to set epoch bit 0");
      pulse_channel_reset(0, 6);
      wait_pending_end(0, 400, "reset_aclk, epoch bit 0");
    end

    report("reset_aclk: aresetn with a read held in the splitter and dfi_rst0_n inside it");
    chan[0].issue_hold = 1;
    bursts = model.count[CNT_BURSTS];
    send(directed(8'h4D, 2, '0, ORDER_FORWARD));
    wait_allocated(bursts + 1, 400, waited);
    wait_cycles(4);
    if (chan[0].splitter.size() != 1) fail("reset_aclk: the splitter holds no read for channel 0");
    old_epoch = model.epoch;

    // Assert aresetn, pulse dfi_rst0_n, release aresetn
    @(negedge aclk);
    aresetn      = 0;
    areset_fall  = cycle;
    areset_rise  = -1;
    desc_enable  = 0;
    pend         = '{1, 1};
    pend_fall    = '{cycle, cycle};
    pend_release = '{-1, -1};
    wait_cycles(8);
    pulse_channel_reset(0, 6);
    while (dfi_cycle < dfi_rise[0] + 3) @(negedge aclk);
    wait_cycles(8);
    aresetn      = 1;
    areset_rise  = cycle;
    model.epoch  = {!old_epoch[1], 1'b1};
    pend_release = '{dfi_cycle, dfi_cycle};
    while (cycle < areset_rise + 2) @(negedge aclk);
    resume_controllers();

    // Issue the held read once the block is out of reset
    wait_cycles(24);
    if (!pend[0]) fail("reset_aclk: epoch change of channel 0 ended with a read in the splitter");
    expect_register(ADDR_STATUS, status_value(), "STATUS with a read held over both resets");
    accept_count = 0;
    dropped = model.count[CNT_DROP0];
    chan[0].issue_hold = 0;
    wait_returned(0, 200, "reset_aclk, overlapping resets");
    wait_pending_end(0, 400, "reset_aclk, overlapping resets");
    if (model.count[CNT_DROP0] != dropped + 2)
      fail($sformatf("reset_aclk: %0d halves of the held read dropped, expected 2", model.count[CNT_DROP0] - dropped));
    expect_counter(CNT_DROP0, 1);
    wait_cycles(40);
    if (accept_count != 0) fail($sformatf("reset_aclk: %0d beats left for the read held over the resets", accept_count));

    // Reuse the context and slots of the dropped read
    send(directed(8'h4D, 2, '0, ORDER_FORWARD));
    send(directed(8'h5D, 4, interleaved_map(0), ORDER_REVERSE));
    wait_idle(2000, "reset_aclk, overlapping resets");
    check_counters("reset_aclk, overlapping resets");
  endtask

  // One channel reset at a time during traffic. Random issue delays leave
  // reads in the splitter as well as in the controller when the reset comes.
  task automatic test_reset_dfi();
    set_channels(20, 50, 8, 0);
    gen_map_kind    = MAP_INTERLEAVED;
    gen_beats       = '{2, 4, 6, 8, 16, 32};
    gen_order       = -1;
    rready_permille = 900;
    for (int ch = 0; ch < 2; ch++) begin
      longint dropped_before;
      report($sformatf("reset_dfi: traffic before the reset of channel %0d", ch));
      gen_delay_max = 80;
      feed_left     = -1;
      desc_enable   = 1;
      wait_cycles(600);

      quiesce_descriptors("reset_dfi");
      hold_reads(ch);
      report($sformatf("reset_dfi: dfi_rst%0d_n with %0d reads in the splitter and %0d in the controller",
                       ch, chan[ch].splitter.size(), chan[ch].pool.size() + (chan[ch].current != null)));
      if (chan[ch].splitter.size() == 0 || chan[ch].pool.size() == 0)
        fail("reset_dfi: the reset found no read in the splitter or none in the controller");
      dropped_before   = model.count[CNT_DROP0 + ch];
      stray_enable[ch] = 1;
      pulse_channel_reset(ch, 12);

      // Offer a descriptor in the first cycle after the reset, allocated once the channel drains
      while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
      gen_delay_max = 0;
      send(directed(8'h5A, 8, interleaved_map(ch == 1), ORDER_ANY));
      feed_left = 200;
      wait_idle(12000, $sformatf("reset_dfi, channel %0d", ch));
      if (model.count[CNT_DROP0 + ch] == dropped_before)
        fail($sformatf("reset_dfi: no held read was returned after the reset of channel %0d", ch));
      check_counters($sformatf("reset_dfi, channel %0d", ch));
    end
    double_channel_reset();
    stream_resets();
  endtask

  // Count the parked reads that a controller holds
  function automatic int parked_reads(int ch);
    int count;
    count = 0;
    foreach (chan[ch].pool[i])
      if (chan[ch].pool[i].parked) count++;
    return count;
  endfunction

  // Leave reads of a channel in the controller and in the splitter for its reset, where the
  // random traffic left none. A parked burst keeps its two reads in the controller, and a burst
  // that is issued only long after the reset keeps its reads in the splitter.
  task automatic hold_reads(input int ch);
    rrm_desc d;
    longint  bursts;
    int      waited;
    if (chan[ch].pool.size() == 0) begin
      report($sformatf("reset_dfi: a parked burst for controller %0d", ch));
      send(parked(8'h4E, 4, ch == 1 ? '1 : '0));
      waited = 0;
      while (parked_reads(ch) < 2 && waited < 2000) begin
        @(negedge aclk);
        waited++;
      end
    end
    if (chan[ch].splitter.size() == 0) begin
      report($sformatf("reset_dfi: a burst held in the splitter of channel %0d", ch));
      bursts = model.count[CNT_BURSTS];
      d = directed(8'h5E, 4, ch == 1 ? '1 : '0, ORDER_FORWARD);
      d.issue_delay = 4000;
      send(d);
      wait_allocated(bursts + 1, 400, waited);
    end
  endtask

  // Pulse a channel reset of one dfi cycle into a one-ID stream of 2-beat
  // bursts at full rate, on consecutive cycles. Near the start of the stream
  // the reset meets bursts that go straight into the queue entries. Later the
  // queue holds a list, and a load is in its read stage every second cycle.
  // There the descriptors pause for six cycles first, so that the loader runs
  // ahead of the returns and the burst it loads still waits for its chunk
  // when the reset cuts the chunk off. The sweep after the pause starts with
  // the lost window on the read and assemble stages of the first such load.
  task automatic stream_resets();
    set_channels(12, 12, 1, 0);
    chan[0].span       = 1;
    chan[1].span       = 1;
    gen_beats          = '{2};
    gen_ids            = '{8'h3C};
    gen_map_kind       = MAP_BALANCED;
    gen_order          = ORDER_FORWARD;
    gen_delay_max      = 0;
    gen_error_permille = 0;
    feed_outstanding   = 1000;
    rready_permille    = 1000;
    report("reset_dfi: one-dfi-cycle resets at the start of a one-ID stream");
    for (int delay = 0; delay < 8; delay++)
      for (int ch = 0; ch < 2; ch++) stream_reset(ch, 0, delay);
    report("reset_dfi: one-dfi-cycle resets after a pause in a one-ID stream at full rate");
    for (int delay = 10; delay < 18; delay++)
      for (int ch = 0; ch < 2; ch++) stream_reset(ch, 6, delay);
    chan[0].span = 0;
    chan[1].span = 0;
    check_counters("reset_dfi, stream");
  endtask

  task automatic stream_reset(input int ch, input int pause, input int delay);
    string  when;
    longint bursts;
    longint error_beats;
    longint accepted;
    int     depth;
    when        = $sformatf("reset_dfi, stream, pause %0d, dfi_rst%0d_n at cycle %0d", pause, ch, delay);
    bursts      = model.count[CNT_BURSTS];
    error_beats = model.count[CNT_ERRORS];

    // Start on the aclk cycle after a dfi edge, so every stream starts alike
    while (dfi_clk0 !== 1'b1) @(negedge aclk);
    gen_channel = 0;
    feed_left   = -1;
    desc_enable = 1;

    // Run at full rate for 120 cycles, then hold the descriptors back
    if (pause > 0) begin
      wait_cycles(88);
      accepted = accept_count;
      wait_cycles(32);
      depth = model.order[12].size();
      if (accept_count - accepted != 32 || depth < 5)
        fail($sformatf("%s: %0d beats in the last 32 cycles and %0d bursts in queue 12, so the loader is not busy",
                       when, accept_count - accepted, depth));
      desc_enable = 0;
      wait_cycles(pause);
      desc_enable = 1;
    end
    wait_cycles(delay);
    depth = model.order[12].size();
    pulse_channel_reset(ch, 1);

    // Stop the stream and let every burst drain
    feed_left = 0;
    wait_idle(2000, when);
    wait_pending_end(ch, 400, when);
    report($sformatf("%s: %0d bursts in queue 12 at the reset, %0d bursts, %0d error beats", when, depth,
                     model.count[CNT_BURSTS] - bursts, model.count[CNT_ERRORS] - error_beats));
    if (pause > 0 && model.count[CNT_ERRORS] == error_beats)
      fail($sformatf("%s: no beat left with SLVERR", when));
  endtask

  // Reset a channel while a queue's head and the bursts behind it wait for their chunks on it,
  // in every queue and on both channels. The head has chunk 0 on the channel and chunk 1 on the
  // other one, and its three followers take the next and third entries and the list.
  task automatic test_entry_resets();
    set_channels(4, 4, 1, 0);
    gen_delay_max   = 0;
    rready_permille = 1000;
    report("entry_resets: channel resets with bursts waiting in every entry of a queue");
    for (int queue = 0; queue < QUEUES; queue++)
      for (int ch = 0; ch < 2; ch++) entry_reset(queue, ch);
    check_counters("entry_resets");
  endtask

  task automatic entry_reset(input int queue, input int ch);
    string     when;
    rrm_burst  head;
    bit [31:0] map;
    longint    bursts;
    longint    error_beats;
    int        waited;
    when        = $sformatf("entry_resets, queue %0d, dfi_rst%0d_n", queue, ch);
    map         = ch == 1 ? '1 : '0;
    bursts      = model.count[CNT_BURSTS];
    error_beats = model.count[CNT_ERRORS];

    // Park all four bursts, so that every read waits in a controller
    send(parked(8'(queue), 4, ch == 1 ? 32'h1 : 32'h2));
    send(parked(8'(16 + queue), 2, map));
    send(parked(8'(32 + queue), 4, map));
    send(parked(8'(48 + queue), 2, map));
    wait_allocated(bursts + 4, 400, waited);
    head = model.order[queue][0];
    waited = 0;
    while (parked_reads(ch) < 5 && waited < 200) begin
      @(negedge aclk);
      waited++;
    end
    if (model.order[queue].size() != 4 || parked_reads(ch) != 5)
      fail($sformatf("%s: %0d bursts in the queue and %0d reads parked, expected 4 and 5", when,
                     model.order[queue].size(), parked_reads(ch)));

    // Reset the channel. The head's first two beats leave with SLVERR, and its third waits.
    accept_count = 0;
    pulse_channel_reset(ch, 4);
    while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
    waited = 0;
    while (accept_count < 2 && waited < 100) begin
      @(negedge aclk);
      waited++;
    end
    wait_cycles(20);
    if (accept_count != 2)
      fail($sformatf("%s: %0d beats left before chunk 1 of the head was returned, expected 2", when, accept_count));

    // Return chunk 1 of the head, and let every burst drain
    unpark(head.ctx);
    wait_idle(400, when);
    wait_pending_end(ch, 400, when);
    if (accept_count != 12 || model.count[CNT_ERRORS] - error_beats != 10)
      fail($sformatf("%s: %0d beats left with %0d SLVERR, expected 12 with 10", when, accept_count,
                     model.count[CNT_ERRORS] - error_beats));
  endtask

  // Two resets of channel 1 while the splitter holds a read of a live burst.
  // The read carries the current epoch bit again when it is issued.
  task automatic double_channel_reset();
    rrm_burst b;
    int       waited;
    longint   bursts;
    longint   dropped;
    set_channels(4, 4, 1, 0);
    rready_permille = 0;
    report("reset_dfi: two resets of channel 1 with a read held in the splitter");
    chan[1].issue_hold = 1;
    bursts = model.count[CNT_BURSTS];
    send(directed(8'h6B, 4, 32'h2, ORDER_FORWARD));
    wait_allocated(bursts + 1, 400, waited);
    b = model.order[11][model.order[11].size() - 1];
    waited = 0;
    while (!b.arrived[1] && waited < 200) begin
      @(negedge aclk);
      waited++;
    end
    if (!b.arrived[1] || chan[1].splitter.size() != 1)
      fail("reset_dfi: chunk 0 did not arrive, or the splitter holds no read for channel 1");

    for (int pulse = 0; pulse < 2; pulse++) begin
      pulse_channel_reset(1, 6);
      while (dfi_cycle < dfi_rise[1] + 3) @(negedge aclk);
      wait_cycles(6);
      if (!pend[1] || ch1_drained !== 1'b0) fail("reset_dfi: channel 1 drained with a read in the splitter");
    end
    if (model.epoch[1] != b.epoch[1]) fail("reset_dfi: epoch bit 1 did not return to its old value");
    expect_register(ADDR_STATUS, status_value(), "STATUS after two resets of channel 1");

    // Issue the held read, then let the burst drain with SLVERR on chunk 1
    dropped = model.count[CNT_DROP1];
    chan[1].issue_hold = 0;
    wait_returned(1, 200, "reset_dfi, two resets");
    wait_pending_end(1, 400, "reset_dfi, two resets");
    if (model.count[CNT_DROP1] != dropped + 2)
      fail($sformatf("reset_dfi: %0d halves of the held read dropped, expected 2", model.count[CNT_DROP1] - dropped));
    expect_counter(CNT_DROP1, 1);
    accept_count    = 0;
    rready_permille = 1000;
    wait_idle(2000, "reset_dfi, two resets");
    if (accept_count != 4) fail($sformatf("reset_dfi: %0d beats left, expected 4", accept_count));
    check_counters("reset_dfi, two resets");
  endtask

  // reg_rst_n alone during traffic
  task automatic test_reset_reg();
    bit [31:0] value;
    set_channels(10, 40, 8, 50);
    gen_order       = -1;
    rready_permille = 850;
    write_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
    feed_left   = -1;
    desc_enable = 1;
    wait_cycles(600);

    // Abandon an access in progress
    report("reset_reg: reg_rst_n during a register access");
    @(negedge reg_clk);
    csr_req   = 1'b1;
    csr_write = 1'b0;
    csr_addr  = ADDR_BEATS;
    fork
      pulse_reg_reset(6);
      begin
        @(negedge reg_clk);
        csr_req = 1'b0;
      end
    join

    // Access the registers in the first cycle after the reset
    while (reg_edge < reg_rise + 2) @(negedge reg_clk);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after reg_rst_n");
    expect_register(ADDR_IDENT, model.ident_value(), "IDENT after reg_rst_n");
    wait_cycles(600);
    feed_left = 0;
    wait_idle(6000, "reset_reg");
    check_counters("reset_reg");
  endtask

  // Allocation waits for ring room and for a free context
  task automatic test_alloc_wait();
    int     waited;
    longint bursts;

    set_channels(4, 4, 1, 0);
    chan[0].hold = 1;
    chan[1].hold = 1;
    report("alloc_wait: two 64-beat bursts fill ring 0");
    send(directed(8'h10, 64, '0, ORDER_FORWARD));
    send(directed(8'h21, 64, '0, ORDER_FORWARD));
    send(directed(8'h32, 2, '0, ORDER_FORWARD));
    send(directed(8'h43, 2, '0, ORDER_FORWARD));
    wait_cycles(200);
    if (model.count[CNT_BURSTS] != 2) fail("alloc_wait: expected exactly two allocations with ring 0 full");
    if (desc_valid !== 1'b1 || desc_ready !== 1'b0) fail("alloc_wait: the next descriptor is not held back");

    // Free exactly one slot, then stop the R channel
    report("alloc_wait: one chunk leaves, then axi_rready stays low");
    rready_permille = 1000;
    chan[0].hold    = 0;
    while (model.ring_free(0) < 1) @(negedge aclk);
    rready_permille = 0;
    bursts = model.count[CNT_BURSTS];
    wait_allocated(bursts + 1, 100, waited);
    if (model.count[CNT_BURSTS] == bursts)
      fail("alloc_wait: no allocation within 100 cycles of ring room for one chunk");
    else report($sformatf("alloc_wait: allocated %0d cycles after room appeared", waited));
    rready_permille = 1000;
    wait_idle(4000, "alloc_wait, ring room");

    // Make every context live at once
    report($sformatf("alloc_wait: %0d one-chunk bursts hold every context", model.contexts));
    chan[0].hold = 1;
    chan[1].hold = 1;
    for (int i = 0; i < model.contexts; i++) send(directed(8'(i), 2, i % 2 == 1 ? '1 : '0, ORDER_FORWARD));
    send(directed(8'hA5, 2, '1, ORDER_FORWARD));
    bursts = model.count[CNT_BURSTS];
    wait_allocated(bursts + model.contexts, 4000, waited);
    wait_cycles(100);
    if (model.live != model.contexts)
      fail($sformatf("alloc_wait: %0d bursts live, expected %0d", model.live, model.contexts));
    expect_register(ADDR_STATUS, status_value(), "STATUS with every context live");
    report("alloc_wait: one burst on channel 1 completes");
    chan[1].budget = 1;
    chan[1].hold   = 0;
    wait_allocated(bursts + model.contexts + 1, 400, waited);
    if (model.count[CNT_BURSTS] < bursts + model.contexts + 1)
      fail("alloc_wait: no allocation after a context was freed");
    wait_cycles(20);
    expect_register(ADDR_STATUS, status_value(), "STATUS after one context was reused");
    chan[1].budget = -1;
    chan[0].hold   = 0;
    wait_idle(6000, "alloc_wait, contexts");
    sweep_contexts();
    free_at_acceptance();
    append_sweep();
    check_counters("alloc_wait");
  endtask

  // Add a burst to queue 7 while the one burst of its list is loaded. Three
  // bursts take the entries behind a parked head and a fourth waits in the
  // list. The head is let go, and a fifth burst is offered on consecutive
  // cycles from then on, so that it is added before the load is picked, in
  // its pick, read and assemble cycles, and after it lands.
  task automatic append_sweep();
    set_channels(4, 4, 1, 0);
    rready_permille = 1000;
    report("alloc_wait: a burst added to queue 7 around the load of its one listed burst");
    for (int variant = 0; variant < 3; variant++)
      for (int offset = 0; offset < 14; offset++) append_case(variant, offset);
  endtask

  // Variant 0 returns every burst in queue order. Variant 1 returns the
  // listed burst and the new one before the two bursts ahead of them, which
  // keeps three entries held once the load lands. Variant 2 has 1-beat bursts
  // ahead of the list, which leave on consecutive cycles, so one entry is
  // held while the load is read, and the listed burst returns last.
  task automatic append_case(input int variant, input int offset);
    rrm_burst queued[$];
    string    when;
    int       waited;
    longint   bursts;
    when   = $sformatf("alloc_wait, append variant %0d at cycle %0d", variant, offset);
    bursts = model.count[CNT_BURSTS];

    // Fill the entries and the list
    for (int i = 0; i < 4; i++) begin
      rrm_desc d;
      d = directed(8'h27, variant == 2 && i < 3 ? 1 : 2, i % 2 == 1 ? '1 : '0, ORDER_FORWARD);
      d.park = i == 0 || variant == 0 || (variant == 1 && i < 3) || (variant == 2 && i == 3);
      send(d);
    end
    wait_allocated(bursts + 4, 200, waited);
    queued = model.order[7];
    if (queued.size() != 4) begin
      fail($sformatf("%s: %0d bursts in queue 7, expected 4", when, queued.size()));
      return;
    end
    wait_cycles(16);

    // Let the head go on the cycle after a dfi edge, then offer the new burst
    while (dfi_clk0 !== 1'b1) @(negedge aclk);
    if (variant == 0) unpark(-1);
    else unpark(queued[0].ctx);
    wait_cycles(offset);
    send(directed(8'h27, 2, '0, ORDER_FORWARD));
    wait_allocated(bursts + 5, 200, waited);
    if (model.count[CNT_BURSTS] != bursts + 5) fail($sformatf("%s: the new burst was not allocated", when));
    wait_cycles(24);
    unpark(-1);
    wait_idle(600, when);
  endtask

  // Hold the beat of a 1-beat burst in the output stage with a descriptor
  // waiting and every other context live. Its context is still live until the
  // beat is accepted, so the descriptor must wait.
  task automatic free_at_acceptance();
    rrm_burst b;
    int       waited;
    longint   bursts;
    set_channels(4, 4, 1, 0);
    rready_permille = 1000;
    report("alloc_wait: the last free context waits for its beat to be accepted");
    fill_contexts(1);
    rready_permille = 0;
    bursts = model.count[CNT_BURSTS];
    send(directed(8'h0F, 1, '1, ORDER_FORWARD));
    send(directed(8'h1F, 1, '1, ORDER_FORWARD));
    wait_allocated(bursts + 1, 400, waited);
    b = model.order[15][0];
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 200) begin
      @(negedge aclk);
      waited++;
    end
    wait_cycles(8);
    if (axi_rvalid !== 1'b1 || axi_rid !== 8'h0F)
      fail("alloc_wait: the beat of the 1-beat burst is not offered");
    if (model.count[CNT_BURSTS] != bursts + 1 || model.waiting.size() != 1)
      fail("alloc_wait: the descriptor did not wait for the context of an unaccepted beat");
    rready_permille = 1000;
    wait_allocated(bursts + 2, 100, waited);
    if (model.count[CNT_BURSTS] != bursts + 2)
      fail("alloc_wait: no allocation after the beat was accepted");
    else if (model.order[15][0].ctx != b.ctx)
      fail($sformatf("alloc_wait: ctx %0d given while only ctx %0d was free", model.order[15][0].ctx, b.ctx));
    unpark(-1);
    wait_idle(4000, "alloc_wait, free at acceptance");
  endtask

  // Give each context a 64-beat burst that waits behind a parked head of
  // queue 9, and return all its chunks, in reverse, before the next one is
  // allocated. The block picks the contexts, so the plan assumes the lowest
  // free one, and the report counts the contexts actually reached.
  task automatic sweep_contexts();
    bit     reached[MAX_CONTEXTS];
    int     first;
    int     waited;
    int     total;
    longint bursts;

    set_channels(4, 4, 1, 0);
    rready_permille = 1000;
    foreach (reached[i]) reached[i] = 0;
    first = 0;
    while (first < model.contexts) begin
      int count;
      int next;
      count = first < 2 || first > 32 ? 2 : 3;
      if (first + count > model.contexts) count = model.contexts - first;
      report($sformatf("alloc_wait: long bursts for contexts %0d to %0d", first, first + count - 1));
      bursts = model.count[CNT_BURSTS];

      // Fill the contexts below with one-chunk bursts. The lowest two are
      // taken by queue 6 and then freed, so that queue 9 can reuse them.
      if (first < 2) begin
        send(parked(8'h06, 2, '0));
        send(parked(8'h16, 2, '1));
        send(parked(8'h09, 2, '0));
        send(directed(8'h19, 2, '1, ORDER_FORWARD));
        wait_allocated(bursts + 4, 400, waited);
        foreach (model.order[6][i]) unpark(model.order[6][i].ctx);
        waited = 0;
        while (model.order[6].size() > 0 && waited < 400) begin
          @(negedge aclk);
          waited++;
        end
      end else begin
        send(parked(8'h09, 2, '0));
        for (int i = 1; i < first; i++) send(directed(8'({i[3:0], 4'h9}), 2, i % 2 == 1 ? '1 : '0, ORDER_FORWARD));
        wait_allocated(bursts + first, 4000, waited);
      end

      // Queue the long bursts one at a time
      for (int i = 0; i < count; i++) begin
        rrm_burst b;
        bursts = model.count[CNT_BURSTS];
        send(directed(8'h39, 64, interleaved_map((first + i) % 2 == 1), ORDER_REVERSE));
        wait_allocated(bursts + 1, 400, waited);
        if (model.count[CNT_BURSTS] == bursts) begin
          fail("alloc_wait: a long burst was not allocated");
          break;
        end
        b = model.order[9][model.order[9].size() - 1];
        waited = 0;
        while (!burst_arrived(b) && waited < 400) begin
          @(negedge aclk);
          waited++;
        end
        reached[b.ctx] = 1;
      end
      unpark(-1);
      wait_idle(4000, $sformatf("alloc_wait, contexts %0d up", first));

      next = first;
      while (next < model.contexts && reached[next]) next++;
      first = next > first ? next : first + count;
    end
    total = 0;
    foreach (reached[i]) total += reached[i];
    report($sformatf("alloc_wait: %0d of %0d contexts held a long burst behind a parked head", total, model.contexts));
  endtask

  // Register map, reset values and the CONTROL bits
  task automatic test_registers();
    int        waited;
    bit [31:0] bypass_before;
    bit [31:0] bypass_after;
    longint    bursts;

    report("registers: reset values");
    expect_register(ADDR_IDENT, IDENT_BUILT, "IDENT (as built, 64 contexts)");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
    expect_register(ADDR_STATUS, status_value(), "STATUS");
    for (int a = 4; a <= 9; a++) expect_register(6'(a), 32'h0, $sformatf("counter 0x%02h", a));

    report("registers: CONTROL bits, read-only and unused addresses");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, CONTROL_BITS, "CONTROL");
    write_register(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL");
    write_register(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL");
    write_register(ADDR_IDENT, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int a = 4; a <= 9; a++) write_register(6'(a), 32'h1234_5678);
    expect_register(ADDR_IDENT, model.ident_value(), "IDENT after a write");
    expect_register(ADDR_STATUS, status_value(), "STATUS after a write");
    for (int a = 4; a <= 9; a++) expect_register(6'(a), 32'h0, $sformatf("counter 0x%02h after a write", a));
    begin
      bit [5:0] unused_addr[5];
      unused_addr = '{6'h03, 6'h0A, 6'h10, 6'h21, 6'h3F};
      foreach (unused_addr[i]) begin
        write_register(unused_addr[i], 32'hA5A5_A5A5);
        expect_register(unused_addr[i], 32'h0, $sformatf("unused address 0x%02h", unused_addr[i]));
      end
    end

    // Read STATUS with live bursts, and the counters while traffic runs
    report("registers: STATUS with live bursts, counters during traffic");
    set_channels(6, 20, 4, 0);
    chan[0].hold = 1;
    chan[1].hold = 1;
    for (int i = 0; i < 5; i++) send(directed(8'(16 * i + 3), 4, interleaved_map(i % 2 == 1), ORDER_ANY));
    wait_allocated(5, 400, waited);
    wait_cycles(10);
    expect_register(ADDR_STATUS, status_value(), "STATUS with five live bursts");
    chan[0].hold    = 0;
    chan[1].hold    = 0;
    rready_permille = 900;
    gen_order       = -1;
    feed_left       = 300;
    desc_enable     = 1;
    repeat (6) begin
      wait_cycles(150);
      for (int i = 0; i < COUNTERS; i++)
        if (i != CNT_BYPASS) expect_counter(i, 0);
    end
    feed_left = 0;
    wait_idle(8000, "registers, traffic");
    check_counters("registers");

    // Hold allocation
    report("registers: allocation hold");
    write_register(ADDR_CONTROL, 32'h3);
    bursts = model.count[CNT_BURSTS];
    for (int i = 0; i < 3; i++) send(directed(8'(i + 7), 6, random_map(), ORDER_ANY));
    wait_cycles(200);
    if (model.count[CNT_BURSTS] != bursts) fail("registers: allocation went on under the hold");
    if (model.waiting.size() != 1) fail("registers: the held descriptor is not in the input register");
    expect_register(ADDR_STATUS, status_value(), "STATUS under the allocation hold");
    write_register(ADDR_CONTROL, 32'h1);
    wait_idle(2000, "registers, hold released");

    // Disable the bypass, so every beat comes from its slice
    report("registers: bypass disabled");
    set_channels(6, 6, 1, 0);
    rready_permille = 1000;
    write_register(ADDR_CONTROL, 32'h0);
    wait_cycles(8);
    read_register(6'(ADDR_BEATS + CNT_BYPASS), bypass_before);
    for (int i = 0; i < 12; i++) begin
      send(directed(8'(i), 8, interleaved_map(i % 2 == 1), ORDER_FORWARD));
      wait_idle(400, "registers, no bypass");
    end
    read_register(6'(ADDR_BEATS + CNT_BYPASS), bypass_after);
    if (bypass_after != bypass_before)
      fail($sformatf("BYPASS_BEATS rose from %0d to %0d with the bypass disabled", bypass_before, bypass_after));
    write_register(ADDR_CONTROL, 32'h1);
    wait_cycles(8);
    for (int i = 0; i < 12; i++) begin
      send(directed(8'(i), 8, interleaved_map(i % 2 == 1), ORDER_FORWARD));
      wait_idle(400, "registers, bypass");
    end
    read_register(6'(ADDR_BEATS + CNT_BYPASS), bypass_before);
    if (bypass_before == bypass_after) fail("BYPASS_BEATS did not count in-order beats with the bypass enabled");
    check_counters("registers, bypass");
  endtask

  // Run one access at the smallest gap that the handshake allows. The port is driven and
  // sampled on the falling edge of reg_clk, half a cycle from the block's edges, so the request
  // falls in the first cycle after csr_ack is seen high and the caller can raise the next one
  // in the first cycle after csr_ack is seen low. The other request fields are scrambled while
  // csr_req is low, since the block must ignore them there.
  task automatic chained_access(input bit write, input bit [5:0] addr, input bit [31:0] wdata,
                                output bit [31:0] rdata, output longint req_cycle, output int length);
    int waited;
    control_write = write && addr == ADDR_CONTROL;
    control_next  = wdata;
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = wdata;
    req_cycle = cycle;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT);
    length    = waited;
    rdata     = csr_rdata;
    csr_req   = 1'b0;
    csr_write = 1'(urange(0, 1));
    csr_addr  = 6'(urange(0, 63));
    csr_wdata = 32'(next_random());
    if (csr_ack !== 1'b1) fail($sformatf("no csr_ack for the access to 0x%02h", addr));
    else if (!write && $isunknown(rdata)) fail($sformatf("csr_rdata unknown for 0x%02h", addr));
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
    if (csr_ack !== 1'b0) fail("csr_ack stays high after csr_req fell");
  endtask

  function automatic bit aclk_register(bit [5:0] addr);
    return addr == ADDR_STATUS || (addr >= ADDR_BEATS && addr <= ADDR_BURSTS);
  endfunction

  // Tell whether STATUS showed a value at some cycle from the given one until now
  function automatic bit status_seen(bit [31:0] value, longint from);
    for (longint c = from < 0 ? 0 : from; c <= cycle; c++)
      if (cycle - c < HISTORY && status_history[int'(c % HISTORY)] == value) return 1;
    return 0;
  endfunction

  // Check the result of one chained access against the model
  function automatic void check_chained(int kind, bit [5:0] addr, bit [31:0] value, longint req_cycle,
                                        ref bit [31:0] bypass_seen, input string when);
    int              index;
    longint unsigned low;
    longint unsigned high;
    index = int'(addr) - int'(ADDR_BEATS);
    case (kind)
      ACCESS_IDENT:
        if (value !== model.ident_value())
          fail($sformatf("%s: IDENT = 0x%08h, expected 0x%08h", when, value, model.ident_value()));
      ACCESS_READ, ACCESS_UNUSED:
        if (addr == ADDR_CONTROL && value !== control_value)
          fail($sformatf("%s: CONTROL = 0x%08h, expected 0x%08h", when, value, control_value));
        else if (addr != ADDR_CONTROL && value !== 32'h0)
          fail($sformatf("%s: unused address 0x%02h = 0x%08h", when, addr, value));
      ACCESS_STATUS:
        if (!status_seen(value, req_cycle - COUNTER_LAG))
          fail($sformatf("%s: STATUS = 0x%08h, not shown since cycle %0d (now 0x%08h)", when, value,
                         req_cycle - COUNTER_LAG, status_value()));
      ACCESS_COUNTER:
        if (index == CNT_BYPASS) begin
          if (value < bypass_seen || value > 32'(model.count[CNT_BEATS]))
            fail($sformatf("%s: BYPASS_BEATS = %0d, expected %0d to %0d", when, value, bypass_seen,
                           model.count[CNT_BEATS]));
          bypass_seen = value;
        end else begin
          high = model.counter_high(index);
          low  = model.count_at(index, req_cycle - COUNTER_LAG);
          if (value < 32'(low) || value > 32'(high))
            fail($sformatf("%s: counter 0x%02h = %0d, expected %0d to %0d", when, addr, value, low, high));
        end
      default: ;
    endcase
  endfunction

  // Make a chain of accesses, each started in the first cycle after the last one's csr_ack is
  // seen low, with now and then a gap of one or two cycles. The kinds are drawn at random, a
  // CONTROL write is often read back at once, and the chain ends by restoring CONTROL.
  task automatic access_chain(input int count, input string when);
    int        pairs[4];
    int        readbacks;
    int        cycles[2];
    int        accesses[2];
    int        kind;
    int        previous;
    bit        was_aclk;
    bit [31:0] bypass_seen;
    longint    beats;
    pairs       = '{0, 0, 0, 0};
    readbacks   = 0;
    cycles      = '{0, 0};
    accesses    = '{0, 0};
    previous    = -1;
    was_aclk    = 0;
    bypass_seen = 0;
    beats       = model.count[CNT_BEATS];
    @(negedge reg_clk);
    while (csr_ack !== 1'b0) @(negedge reg_clk);
    for (int i = 0; i <= count; i++) begin
      bit        write;
      bit [5:0]  addr;
      bit [31:0] wdata;
      bit [31:0] value;
      longint    req_cycle;
      int        length;
      int        gap;
      bit        remote;

      // Draw the access
      if (i == count) kind = ACCESS_WRITE;
      else if (previous == ACCESS_WRITE && chance(500)) kind = ACCESS_READ;
      else kind = urange(ACCESS_IDENT, ACCESS_UNUSED);
      write = 0;
      wdata = 32'(next_random());
      case (kind)
        ACCESS_IDENT:   addr = ADDR_IDENT;
        ACCESS_READ:    addr = ADDR_CONTROL;
        ACCESS_WRITE: begin
          addr  = ADDR_CONTROL;
          write = 1;
          wdata = i == count ? CONTROL_RESET : {wdata[31:2], chance(200), chance(700)};
        end
        ACCESS_STATUS:  addr = ADDR_STATUS;
        ACCESS_COUNTER: addr = 6'(ADDR_BEATS + urange(0, COUNTERS - 1));
        ACCESS_READONLY: begin
          addr  = chance(300) ? ADDR_STATUS : 6'(ADDR_BEATS + urange(0, COUNTERS - 1));
          write = 1;
        end
        default: begin
          addr  = chance(300) ? 6'h03 : 6'(urange(6'h0A, 6'h3F));
          write = chance(500);
        end
      endcase

      gap = chance(850) ? 0 : urange(1, 2);
      repeat (gap) @(negedge reg_clk);
      chained_access(write, addr, wdata, value, req_cycle, length);
      if (!write) check_chained(kind, addr, value, req_cycle, bypass_seen, when);
      remote = aclk_register(addr);

      // Count the orders met at the smallest gap
      if (i > 0 && gap == 0) begin
        pairs[{was_aclk, remote}]++;
        if (previous == ACCESS_WRITE && kind == ACCESS_READ) readbacks++;
      end
      cycles[remote] += length;
      accesses[remote]++;
      was_aclk = remote;
      previous = kind;
    end

    report($sformatf("%s: %0d accesses, %0d R beats meanwhile", when, count + 1, model.count[CNT_BEATS] - beats));
    report($sformatf("%s: acknowledged after %0.1f reg_clk cycles in reg_clk, %0.1f in aclk", when,
                     real'(cycles[0]) / (accesses[0] > 0 ? accesses[0] : 1),
                     real'(cycles[1]) / (accesses[1] > 0 ? accesses[1] : 1)));
    report($sformatf("%s: pairs at the smallest gap, by domain: reg_clk then reg_clk %0d, reg_clk then aclk %0d, aclk then reg_clk %0d, aclk then aclk %0d; %0d CONTROL writes read back at once",
                     when, pairs[0], pairs[1], pairs[2], pairs[3], readbacks));
    foreach (pairs[i])
      if (pairs[i] < count / 40) fail($sformatf("%s: only %0d pairs of order %0d at the smallest gap", when, pairs[i], i));
    if (readbacks < count / 40) fail($sformatf("%s: only %0d CONTROL writes read back at once", when, readbacks));
  endtask

  // Register accesses back to back under traffic, and again with the block idle, where every
  // counter read must give the model's count
  task automatic test_back_to_back();
    set_channels(6, 30, 8, 50);
    gen_beats          = '{};
    gen_map_kind       = MAP_RANDOM;
    gen_order          = -1;
    gen_error_permille = 40;
    rready_permille    = 850;
    write_register(ADDR_CONTROL, CONTROL_RESET);
    feed_left   = -1;
    desc_enable = 1;
    report("back_to_back: traffic before the accesses");
    wait_cycles(500);
    access_chain(400, "back_to_back, traffic");
    feed_left = 0;
    wait_idle(8000, "back_to_back, traffic");
    wait_cycles(COUNTER_LAG);
    access_chain(120, "back_to_back, idle");
    gen_error_permille = 0;
    check_counters("back_to_back");
  endtask

  // Read the six counters back to back
  task automatic read_counters(output bit [31:0] values[COUNTERS]);
    longint req_cycle;
    int     length;
    @(negedge reg_clk);
    while (csr_ack !== 1'b0) @(negedge reg_clk);
    foreach (values[i]) chained_access(0, 6'(ADDR_BEATS + i), '0, values[i], req_cycle, length);
  endtask

  // Check a snapshot against the model's range, which holds still while the freeze lasts.
  // BYPASS_BEATS is not predicted and may not exceed BEATS.
  function automatic void check_snapshot(bit [31:0] values[COUNTERS], string when);
    foreach (values[i])
      if (i == CNT_BYPASS) begin
        if (values[i] > values[CNT_BEATS])
          fail($sformatf("%s: BYPASS_BEATS %0d exceeds BEATS %0d", when, values[i], values[CNT_BEATS]));
      end else if (values[i] < 32'(model.counter_low(i)) || values[i] > 32'(model.counter_high(i))) begin
        fail($sformatf("%s: counter 0x%02h = %0d, expected %0d to %0d", when, ADDR_BEATS + i, values[i],
                       model.counter_low(i), model.counter_high(i)));
      end
  endfunction

  function automatic void check_unchanged(bit [31:0] earlier[COUNTERS], bit [31:0] later[COUNTERS], string when);
    foreach (earlier[i])
      if (later[i] !== earlier[i])
        fail($sformatf("%s: counter 0x%02h moved from %0d to %0d", when, ADDR_BEATS + i, earlier[i], later[i]));
  endfunction

  function automatic string snapshot_text(bit [31:0] values[COUNTERS]);
    return $sformatf("%0d beats, %0d bypass beats, %0d/%0d dropped, %0d error beats, %0d bursts", values[CNT_BEATS],
                     values[CNT_BYPASS], values[CNT_DROP0], values[CNT_DROP1], values[CNT_ERRORS], values[CNT_BURSTS]);
  endfunction

  // Require that the given counters moved on from a snapshot
  task automatic expect_counting(input bit [31:0] earlier[COUNTERS], input bit [COUNTERS-1:0] which, input string when);
    bit [31:0] later[COUNTERS];
    read_counters(later);
    report($sformatf("%s: %s", when, snapshot_text(later)));
    foreach (later[i])
      if (which[i] && later[i] <= earlier[i])
        fail($sformatf("%s: counter 0x%02h still at %0d, counting did not resume", when, ADDR_BEATS + i, later[i]));
  endtask

  task automatic freeze_traffic();
    set_channels(8, 30, 8, 50);
    gen_beats          = '{};
    gen_map_kind       = MAP_RANDOM;
    gen_order          = -1;
    gen_error_permille = 40;
    gen_delay_max      = 40;
    rready_permille    = 850;
    feed_left          = -1;
    desc_enable        = 1;
  endtask

  // Freeze under traffic, reset each channel while frozen, and end the freeze under traffic.
  // The channel resets add dropped returns and beats cut off with SLVERR to the window.
  task automatic freeze_window();
    bit [31:0]       first[COUNTERS];
    bit [31:0]       second[COUNTERS];
    bit [31:0]       value;
    longint unsigned left_out[COUNTERS];
    longint unsigned in_doubt[COUNTERS];
    longint          req_cycle;
    int              length;

    freeze_traffic();
    report("freeze: traffic before the freeze");
    wait_cycles(600);
    left_out = model.uncounted;
    in_doubt = model.doubt;

    // Freeze and read the counters twice
    write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
    read_counters(first);
    report($sformatf("freeze: frozen at %s", snapshot_text(first)));
    check_snapshot(first, "freeze, first read");
    read_counters(second);
    check_unchanged(first, second, "freeze, second read");

    // Reset each channel while frozen
    for (int ch = 0; ch < 2; ch++) begin
      quiesce_descriptors("freeze");
      report($sformatf("freeze: dfi_rst%0d_n with %0d reads in the splitter and %0d in the controller", ch,
                       chan[ch].splitter.size(), chan[ch].pool.size() + (chan[ch].current != null)));
      stray_enable[ch] = 1;
      pulse_channel_reset(ch, 12);

      // Read STATUS in the first reg_clk cycle after the channel leaves its reset
      while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
      @(negedge reg_clk);
      chained_access(0, ADDR_STATUS, '0, value, req_cycle, length);
      if (!status_seen(value, req_cycle - COUNTER_LAG))
        fail($sformatf("freeze: STATUS = 0x%08h after dfi_rst%0d_n, now 0x%08h", value, ch, status_value()));
      feed_left = -1;
      wait_pending_end(ch, 2000, "freeze");
      wait_cycles(300);
    end
    read_counters(second);
    check_unchanged(first, second, "freeze, after both channel resets");

    // End the freeze under traffic and count what the window left out
    write_register(ADDR_CONTROL, CONTROL_RESET);
    wait_cycles(200);
    expect_counting(first, 6'b100001, "freeze, after the freeze ended");
    for (int i = 0; i < COUNTERS; i++) begin
      left_out[i] = model.uncounted[i] - left_out[i];
      in_doubt[i] = model.doubt[i] - in_doubt[i];
    end
    report($sformatf("freeze: the window left out %0d beats, %0d/%0d dropped, %0d error beats and %0d bursts",
                     left_out[CNT_BEATS], left_out[CNT_DROP0], left_out[CNT_DROP1], left_out[CNT_ERRORS],
                     left_out[CNT_BURSTS]));
    report($sformatf("freeze: %0d beats, %0d/%0d dropped, %0d error beats and %0d bursts fell at its ends",
                     in_doubt[CNT_BEATS], in_doubt[CNT_DROP0], in_doubt[CNT_DROP1], in_doubt[CNT_ERRORS],
                     in_doubt[CNT_BURSTS]));
    foreach (left_out[i])
      if (i != CNT_BYPASS && left_out[i] == 0)
        fail($sformatf("freeze: no event of counter 0x%02h in the window", ADDR_BEATS + i));
    feed_left          = 0;
    gen_error_permille = 0;
    gen_delay_max      = 0;
    wait_idle(8000, "freeze, window");
    check_counters("freeze, window");
  endtask

  // Freeze with the block idle and pass bursts that take the bypass. The model does not
  // predict BYPASS_BEATS, so the counters must read the same earlier, during and after.
  task automatic freeze_bypass();
    bit [31:0] first[COUNTERS];
    bit [31:0] second[COUNTERS];
    set_channels(6, 6, 1, 0);
    rready_permille = 1000;
    report("freeze: in-order bursts through the bypass while frozen");
    write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
    read_counters(first);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 8; i++) begin
        send(directed(8'(i), 8, interleaved_map(i % 2 == 1), ORDER_FORWARD));
        wait_idle(400, "freeze, bypass");
      end
      read_counters(second);
      if (pass == 0) begin
        check_unchanged(first, second, "freeze, bypass beats while frozen");
        write_register(ADDR_CONTROL, CONTROL_RESET);
        read_counters(second);
        check_unchanged(first, second, "freeze, idle after the freeze ended");
      end else begin
        report($sformatf("freeze: after the freeze %s", snapshot_text(second)));
        if (second[CNT_BYPASS] <= first[CNT_BYPASS]) fail("freeze: BYPASS_BEATS did not count after the freeze");
      end
    end
    check_counters("freeze, bypass");
  endtask

  // reg_rst_n while frozen ends the freeze, and the counters go on from their values
  task automatic freeze_reg_reset();
    bit [31:0] first[COUNTERS];
    bit [31:0] second[COUNTERS];
    bit [31:0] value;
    longint    req_cycle;
    int        length;
    freeze_traffic();
    report("freeze: reg_rst_n while frozen");
    wait_cycles(300);
    write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
    read_counters(first);
    check_snapshot(first, "freeze, before reg_rst_n");
    pulse_reg_reset(6);

    // Read CONTROL in the first reg_clk cycle after the reset
    while (reg_edge < reg_rise + 2) @(negedge reg_clk);
    chained_access(0, ADDR_CONTROL, '0, value, req_cycle, length);
    if (value !== CONTROL_RESET) fail($sformatf("freeze: CONTROL = 0x%08h after reg_rst_n", value));

    // Require the values kept and counting again
    read_counters(second);
    foreach (second[i])
      if (second[i] < first[i])
        fail($sformatf("freeze: counter 0x%02h fell from %0d to %0d at reg_rst_n", ADDR_BEATS + i, first[i], second[i]));
    wait_cycles(200);
    expect_counting(first, 6'b100001, "freeze, after reg_rst_n");
    for (int i = 0; i < COUNTERS; i++)
      if (i != CNT_BYPASS) expect_counter(i, 0);
    feed_left = 0;
    wait_idle(8000, "freeze, reg_rst_n");
    check_counters("freeze, reg_rst_n");
  endtask

  // aresetn while frozen clears the counters, which stay at 0 until the freeze ends
  task automatic freeze_aclk_reset();
    bit [31:0] first[COUNTERS];
    bit [31:0] second[COUNTERS];
    bit [31:0] value;
    longint    req_cycle;
    int        length;
    freeze_traffic();
    report("freeze: aresetn while frozen");
    wait_cycles(300);
    write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
    chan[0].hold = 1;
    chan[1].hold = 1;
    wait_cycles(100);
    pulse_aresetn(24);

    // Read BEATS in the first reg_clk cycle after the reset
    while (cycle < areset_rise + 3) @(negedge aclk);
    @(negedge reg_clk);
    chained_access(0, ADDR_BEATS, '0, value, req_cycle, length);
    if (value !== 32'h0) fail($sformatf("freeze: BEATS = %0d after aresetn", value));

    // Drop the old reads and start new traffic while frozen
    feed_left   = -1;
    desc_enable = 1;
    resume_controllers();
    wait_cycles(800);
    read_counters(first);
    report($sformatf("freeze: since aresetn %0d beats, %0d/%0d dropped and %0d bursts, counters at %s",
                     model.count[CNT_BEATS], model.count[CNT_DROP0], model.count[CNT_DROP1],
                     model.count[CNT_BURSTS], snapshot_text(first)));
    foreach (first[i])
      if (first[i] !== 32'h0) fail($sformatf("freeze: counter 0x%02h = %0d while frozen after aresetn", ADDR_BEATS + i, first[i]));
    if (model.count[CNT_BEATS] == 0 || model.count[CNT_BURSTS] == 0 || model.count[CNT_DROP0] + model.count[CNT_DROP1] == 0)
      fail("freeze: no beat, burst or dropped return while frozen after aresetn");
    read_counters(second);
    check_unchanged(first, second, "freeze, second read after aresetn");
    expect_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT, "CONTROL after aresetn");

    // End the freeze and drain
    write_register(ADDR_CONTROL, CONTROL_RESET);
    wait_cycles(200);
    expect_counting(first, 6'b100001, "freeze, after the freeze ended");
    feed_left          = 0;
    gen_error_permille = 0;
    gen_delay_max      = 0;
    wait_idle(8000, "freeze, aresetn");
    check_counters("freeze, aresetn");
  endtask

  // Counter freeze. A counter that wraps while frozen would need 2^32 events, far beyond a
  // simulation, so that case is left out.
  task automatic test_freeze();
    write_register(ADDR_CONTROL, CONTROL_RESET);
    expect_register(ADDR_IDENT, model.ident_value(), "IDENT");
    freeze_window();
    freeze_bypass();
    freeze_reg_reset();
    freeze_aclk_reset();
  endtask

  // Check the drop counters against the model
  task automatic expect_drops(input string when);
    bit [31:0] value;
    longint    req_cycle;
    int        length;
    @(negedge reg_clk);
    while (csr_ack !== 1'b0) @(negedge reg_clk);
    for (int ch = 0; ch < 2; ch++) begin
      chained_access(0, 6'(ADDR_BEATS + CNT_DROP0 + ch), '0, value, req_cycle, length);
      if (value < 32'(model.counter_low(CNT_DROP0 + ch)) || value > 32'(model.counter_high(CNT_DROP0 + ch)))
        fail($sformatf("%s: DROPPED%0d = %0d, expected %0d to %0d", when, ch, value,
                       model.counter_low(CNT_DROP0 + ch), model.counter_high(CNT_DROP0 + ch)));
    end
  endtask

  // Set or clear the freeze while both channels drop a return on every dfi edge. The reads
  // held in the controllers over aresetn come back at once after it, and all are dropped until
  // the epoch change ends. Odd rounds set the freeze before aresetn and clear it in the stream.
  // The writes start a reg_clk cycle later every second round, which moves csr_ack against the
  // dfi edges.
  task automatic test_freeze_edges();
    bit [31:0] value;
    longint    req_cycle;
    int        length;
    freeze_traffic();
    gen_error_permille = 0;
    gen_delay_max      = 0;
    set_channels(150, 250, 64, 0);
    write_register(ADDR_CONTROL, CONTROL_RESET);
    report("freeze_edges: traffic with long read latencies");
    wait_cycles(1500);
    for (int round = 0; round < 8; round++) begin
      string when;
      bit    clear;
      clear = round % 2 == 1;
      if (clear) when = $sformatf("freeze_edges, round %0d, freeze cleared in the drops", round);
      else when = $sformatf("freeze_edges, round %0d, freeze set in the drops", round);
      if (clear) write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
      chan[0].hold = 1;
      chan[1].hold = 1;
      wait_cycles(300);
      pulse_aresetn(16);
      while (cycle < areset_rise + 2) @(negedge aclk);
      resume_controllers();
      @(negedge reg_clk);
      repeat ((round / 2) % 4) @(negedge reg_clk);
      chained_access(1, ADDR_CONTROL, clear ? CONTROL_RESET : CONTROL_RESET | FREEZE_BIT, value, req_cycle, length);
      report($sformatf("%s at cycle %0d, %0d/%0d reads still to return", when, model.freeze_cycle,
                       chan[0].pool.size(), chan[1].pool.size()));
      if (!clear) expect_drops(when);
      while (chan[0].pool.size() + chan[1].pool.size() > 0 || pend[0] || pend[1]) @(negedge aclk);
      expect_drops(when);
      report($sformatf("%s: %0d/%0d dropped, %0d/%0d left out", when, model.count[CNT_DROP0],
                       model.count[CNT_DROP1], model.uncounted[CNT_DROP0], model.uncounted[CNT_DROP1]));
      if (!clear) write_register(ADDR_CONTROL, CONTROL_RESET);
      feed_left   = -1;
      desc_enable = 1;
      wait_cycles(300);
    end
    report($sformatf("freeze_edges: %0d returns dropped on the aclk edge before csr_ack rose", model.edge_drops));
    if (model.edge_drops == 0) fail("freeze_edges: no return dropped on the aclk edge before csr_ack rose");
    feed_left = 0;
    set_channels(8, 30, 8, 0);
    wait_idle(8000, "freeze_edges");
    check_counters("freeze_edges");
  endtask

  // Hold both dfi clocks low between returns. An odd count of aclk cycles
  // moves their edges to the other aclk edges. A burst on the given channel
  // is let go during the stop, so it returns on the first dfi edge after it.
  task automatic stop_dfi_clocks(input int channel, input int cycles);
    int waited;
    set_channels(4, 4, 1, 0);
    wait_idle(600, "dfi clock stop");
    send(parked(8'h0A, 2, channel == 1 ? '1 : '0));
    wait_allocated(model.count[CNT_BURSTS] + 1, 200, waited);
    wait_cycles(12);
    while (dfi_clk0 !== 1'b1) @(negedge aclk);
    dfi_stop = cycles;
    unpark(-1);
    while (dfi_stop > 0) @(negedge aclk);
    wait_idle(600, "dfi clock stop");
  endtask

  // Time one pair of bursts in a queue. Burst A returns on the other channel
  // with chunk 0 last, so it leaves back to back from the slices, and burst B
  // returns on the given channel a set delay after A is let go. The R
  // handshakes are counted from that cycle.
  task automatic time_pair(input int queue, input int channel, input int beats, input int delay,
                           ref longint times[$]);
    rrm_desc  first;
    rrm_desc  second;
    rrm_burst a;
    rrm_burst b;
    int       waited;
    longint   start;
    first  = directed(8'({4'h1, queue[3:0]}), beats, channel == 1 ? '0 : '1, ORDER_FIRST_LAST);
    second = directed(8'({4'h2, queue[3:0]}), 2, channel == 1 ? '1 : '0, ORDER_FORWARD);
    first.park  = 1;
    second.park = 1;
    send(first);
    send(second);
    wait_allocated(model.count[CNT_BURSTS] + 2, 200, waited);
    if (model.order[queue].size() != 2) begin
      fail($sformatf("latency: the pair for queue %0d was not allocated", queue));
      return;
    end
    wait_cycles(12);
    a = model.order[queue][0];
    b = model.order[queue][1];

    // Start on the aclk cycle after a dfi edge, so every pair starts alike
    while (dfi_clk0 !== 1'b1) @(negedge aclk);
    accept_cycles.delete();
    record_accepts = 1;
    start = cycle;
    unpark(a.ctx);
    wait_cycles(delay);
    unpark(b.ctx);
    wait_idle(400, "symmetry");
    record_accepts = 0;
    times.delete();
    foreach (accept_cycles[i]) times.push_back(accept_cycles[i] - start);
  endtask

  // Sweep the arrival of B around the pop of A in every queue and on both
  // channels. All queues and both channels follow the same rules, so every
  // queue and channel must send the beats on the same cycles.
  task automatic queue_symmetry();
    longint times[$];
    longint reference[$];
    int     mismatches;
    set_channels(4, 4, 1, 0);
    rready_permille = 1000;
    mismatches      = 0;
    report("latency: the same pair of bursts in every queue and on both channels");
    for (int beats = 7; beats <= 8; beats++)
      for (int delay = 8; delay <= 36; delay += 2) begin
        for (int queue = 0; queue < QUEUES; queue++)
          for (int channel = 0; channel < 2; channel++) begin
            time_pair(queue, channel, beats, delay, times);
            if (queue == 0 && channel == 0) begin
              reference = times;
            end else if (times != reference) begin
              mismatches++;
              if (mismatches <= 4)
                fail($sformatf("latency: queue %0d, B on channel %0d, %0d beats, delay %0d: R beats at %p, queue 0 on channel 0 at %p",
                               queue, channel, beats, delay, times, reference));
            end
          end
      end
    report($sformatf("latency: %0d pairs differed from queue 0 on channel 0", mismatches));
  endtask

  // Directed bypass and slice latencies without contention, also after a dfi
  // clock stop, and the same timing in every queue and on both channels
  task automatic test_latency();
    rrm_desc cases[$];
    bit [31:0] bypass_before;
    bit [31:0] bypass_after;
    set_channels(4, 4, 1, 0);
    rready_permille = 1000;
    wait_cycles(20);
    model.latency_armed = 1;

    cases.push_back(directed(8'h01, 2, '0, ORDER_FORWARD));
    cases.push_back(directed(8'h02, 2, '1, ORDER_FORWARD));
    cases.push_back(directed(8'h03, 1, '0, ORDER_FORWARD));
    cases.push_back(directed(8'h04, 8, interleaved_map(0), ORDER_FORWARD));
    cases.push_back(directed(8'h05, 6, '0, ORDER_FIRST_LAST));
    cases.push_back(directed(8'h06, 16, '1, ORDER_FIRST_LAST));
    cases.push_back(directed(8'h07, 5, '0, ORDER_REVERSE));
    cases.push_back(directed(8'h08, 64, interleaved_map(0), ORDER_FIRST_LAST));
    cases.push_back(directed(8'h09, 32, '1, ORDER_PAIRS));

    report("latency: bypass enabled");
    model.bypass_enabled = 1;
    foreach (cases[i]) begin
      send(cases[i]);
      wait_idle(600, $sformatf("latency case %0d", i));
    end

    // Stop both dfi clocks for one and then two aclk cycles, which leaves
    // their edges on the other aclk edges, and repeat the cases
    report("latency: dfi clocks stopped for one aclk cycle, then for two");
    stop_dfi_clocks(0, 1);
    stop_dfi_clocks(1, 2);
    foreach (cases[i]) begin
      send(cases[i]);
      wait_idle(600, $sformatf("latency case %0d after the dfi clock stop", i));
    end

    report("latency: bypass disabled");
    write_register(ADDR_CONTROL, 32'h0);
    wait_cycles(8);
    model.bypass_enabled = 0;
    read_register(6'(ADDR_BEATS + CNT_BYPASS), bypass_before);
    foreach (cases[i]) begin
      send(cases[i]);
      wait_idle(600, $sformatf("latency case %0d without bypass", i));
    end
    read_register(6'(ADDR_BEATS + CNT_BYPASS), bypass_after);
    if (bypass_after != bypass_before) fail("BYPASS_BEATS counted with the bypass disabled");
    model.latency_armed = 0;
    report($sformatf("latency: %0d beats checked against the bypass limit, %0d against the slice limit",
                     model.bypass_checks, model.slice_checks));
    report($sformatf("latency: least margin %0d cycles", model.least_margin));
    if (model.bypass_checks == 0 || model.slice_checks == 0) fail("latency: a limit was never checked");
    write_register(ADDR_CONTROL, 32'h1);
    wait_cycles(8);
    queue_symmetry();
    check_counters("latency");
  endtask

  // Constrained-random mix
  task automatic test_random();
    int rounds;
    rounds = 12;
    gen_ids = '{};
    for (int round = 0; round < rounds; round++) begin
      int lat_min;
      int lat_max;
      int window;
      int gap;
      lat_min = urange(2, 30);
      lat_max = lat_min + urange(0, 60);
      window  = urange(1, 16);
      gap     = urange(0, 300);
      set_channels(lat_min, lat_max, window, gap);
      gen_beats          = '{};
      gen_map_kind       = urange(MAP_RANDOM, MAP_MIXED);
      gen_order          = -1;
      gen_error_permille = chance(500) ? 0 : urange(1, 80);
      gen_delay_max      = chance(500) ? 0 : urange(1, 40);
      desc_gap_permille  = chance(500) ? 0 : urange(100, 800);
      rready_pattern.delete();
      rready_index = 0;
      rready_left  = 0;
      case (urange(0, 3))
        0: rready_permille = 1000;
        1: rready_permille = urange(300, 1000);
        2: rready_permille = urange(50, 300);
        default: begin
          rready_pattern.push_back(urange(1, 40));
          rready_pattern.push_back(-urange(1, 40));
          rready_pattern.push_back(urange(1, 10));
          rready_pattern.push_back(-urange(1, 5));
        end
      endcase
      report($sformatf("random: round %0d, latency %0d..%0d, window %0d, gap %0d, map kind %0d, errors %0d, rready %0d",
                       round, chan[0].latency_min, chan[0].latency_max, chan[0].window,
                       chan[0].gap_permille, gen_map_kind, gen_error_permille, rready_permille));
      feed_left   = -1;
      desc_enable = 1;
      wait_cycles(700);
      if (urange(0, 2) == 0) begin
        write_register(ADDR_CONTROL, 32'h3);
        wait_cycles(urange(20, 200));
        write_register(ADDR_CONTROL, chance(500) ? 32'h1 : 32'h0);
      end else if (chance(500)) begin
        write_register(ADDR_CONTROL, chance(500) ? 32'h1 : 32'h0);
      end
      wait_cycles(700);
      for (int i = 0; i < COUNTERS; i++)
        if (i != CNT_BYPASS) expect_counter(i, 0);

      // Reset one part of the block now and then
      case (urange(0, 5))
        0, 1: begin
          int ch;
          ch = urange(0, 1);
          report($sformatf("random: reset of channel %0d", ch));
          quiesce_descriptors("random");
          stray_enable[ch] = 1;
          pulse_channel_reset(ch, urange(4, 16));
          while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
        end
        2: begin
          report("random: aresetn");
          pulse_aresetn(urange(8, 40));
          while (cycle < areset_rise + 2) @(negedge aclk);
          resume_controllers();
          desc_enable = 1;
        end
        3: begin
          report("random: reg_rst_n");
          pulse_reg_reset(urange(4, 8));
        end
        default: ;
      endcase
    end
    feed_left = 0;
    rready_pattern.delete();
    rready_permille   = 1000;
    desc_gap_permille = 0;
    wait_idle(20000, "random");
    check_counters("random");
  endtask

  // Run the tests

  // Split a comma-separated list of tests that share one run
  function automatic void split_tests(string list, ref string names[$]);
    int first;
    names.delete();
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > first) names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  function automatic longint watchdog_for(string name);
    case (name)
      "workload":     return 30000;
      "single_id":    return 30000;
      "sixteen_ids":  return 30000;
      "random":       return 80000;
      "latency":      return 100000;
      default:        return 50000;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "single_id":    test_single_id();
      "sixteen_ids":  test_sixteen_ids();
      "alternate":    test_alternate();
      "backpressure": begin
        test_alternate();
        test_backpressure();
      end
      "odd_wrap":     test_odd_wrap();
      "errors":       test_errors();
      "reset_aclk":   test_reset_aclk();
      "reset_dfi":    test_reset_dfi();
      "reset_stream": stream_resets();
      "entry_resets": test_entry_resets();
      "append":       append_sweep();
      "reset_reg":    test_reset_reg();
      "alloc_wait":   test_alloc_wait();
      "registers": begin
        test_registers();
        test_reset_reg();
      end
      "back_to_back": test_back_to_back();
      "freeze":       test_freeze();
      "freeze_edges": test_freeze_edges();
      "latency":      test_latency();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : run
    longint unsigned seed;
    string           tests[$];
    #0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    split_tests(test_name, tests);
    report($sformatf("test %s, seed %0d", test_name, seed));
    watchdog_cycles = 0;
    foreach (tests[i]) watchdog_cycles += watchdog_for(tests[i]);
    initial_reset();
    foreach (tests[i]) run_test(tests[i]);
    wait_cycles(20);
    report($sformatf("%s: %0d beats, %0d bursts in %0d cycles", test_name, model.count[CNT_BEATS],
                     model.count[CNT_BURSTS], cycle));
    if (errors != 0) stop_run($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
