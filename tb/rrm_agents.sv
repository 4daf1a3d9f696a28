// Kranj-RRM bench agents
`timescale 1ns/1ps

package rrm_agent_pkg;
  import rrm_ref_pkg::*;

  // Order in which the splitter issues the chunks of one burst
  typedef enum int {
    ORDER_ANY,
    ORDER_FORWARD,
    ORDER_REVERSE,
    ORDER_PAIRS,
    ORDER_FIRST_LAST
  } order_e;

  class rrm_desc;
    bit [7:0]  id;
    int        beats;
    bit [31:0] map;
    order_e    order;
    bit [63:0] error_halves;
    int        issue_delay;
    bit        park;

    // The fields are set by a method, because constructor arguments can
    // arrive corrupted in Verilator 5.046
    function void setup(bit [7:0] id, int beats, bit [31:0] map, order_e order);
      this.id           = id;
      this.beats        = beats;
      this.map          = map;
      this.order        = order;
      this.error_halves = '0;
      this.issue_delay  = 0;
      this.park         = 0;
    endfunction
  endclass

  class rrm_read;
    int         ch;
    int         ctx;
    int         chunk;
    int         slot;
    bit         epoch;
    bit [255:0] data[2];
    bit         error[2];
    bit         upper_only;
    bit         parked;
    longint     release_cycle;
    longint     ready_cycle;
    longint     issue_index;

    function void setup(int ch, int ctx, int chunk, int slot, bit epoch);
      this.ch            = ch;
      this.ctx           = ctx;
      this.chunk         = chunk;
      this.slot          = slot;
      this.epoch         = epoch;
      this.data[0]       = random_data();
      this.data[1]       = random_data();
      this.error         = '{0, 0};
      this.upper_only    = 0;
      this.parked        = 0;
      this.release_cycle = 0;
      this.ready_cycle   = 0;
      this.issue_index   = 0;
    endfunction
  endclass

  // Splitter side and controller model of one channel
  class rrm_channel;
    int          index;
    rrm_read     splitter[$];
    rrm_read     pool[$];
    rrm_read     current;
    rrm_read     stray;

    bit          in_reset;
    bit          issue_hold;
    bit          hold;
    int          budget;
    longint      resume_cycle;
    int          latency_min;
    int          latency_max;
    int          window;
    int          age_limit;
    int          gap_permille;
    int          span;
    longint      issued;
    longint      picked;
    longint      most_overtaken;

    // Beat for the next dfi edge
    bit          out_valid;
    bit          out_stray;
    bit [255:0]  out_data;
    int          out_ctx;
    int          out_chunk;
    int          out_slot;
    bit          out_half;
    bit          out_error;
    bit          out_epoch;
    bit          out_drained;
    int unsigned chunks_returned;

    function new();
      index           = 0;
      current         = null;
      stray           = null;
      in_reset        = 0;
      issue_hold      = 0;
      hold            = 0;
      budget          = -1;
      resume_cycle    = 0;
      latency_min     = 8;
      latency_max     = 32;
      window          = 8;
      age_limit       = 32;
      gap_permille    = 0;
      span            = 0;
      issued          = 0;
      picked          = 0;
      most_overtaken  = 0;
      out_valid       = 0;
      out_stray       = 0;
      out_data        = '0;
      out_ctx         = 0;
      out_chunk       = 0;
      out_slot        = 0;
      out_half        = 0;
      out_error       = 0;
      out_epoch       = 0;
      out_drained     = 1;
      chunks_returned = 0;
    endfunction

    function int outstanding();
      return splitter.size() + pool.size() + (current != null);
    endfunction

    function bit empty();
      return splitter.size() == 0 && pool.size() == 0 && current == null;
    endfunction

    // Pass at most one read per aclk cycle from the splitter to the controller
    function void issue();
      rrm_read r;
      if (issue_hold || in_reset || splitter.size() == 0) return;
      if (splitter[0].release_cycle > cycle) return;
      r = splitter.pop_front();
      r.ready_cycle = cycle + urange(latency_min, latency_max);
      r.issue_index = issued++;
      pool.push_back(r);
    endfunction

    // Let parked reads of one context return, or of every context when ctx is negative
    function void unpark(int ctx);
      foreach (splitter[i])
        if (ctx < 0 || splitter[i].ctx == ctx) splitter[i].parked = 0;
      foreach (pool[i])
        if (ctx < 0 || pool[i].ctx == ctx) pool[i].parked = 0;
    endfunction

    // Reset the controller, losing every read it holds
    function void reset_controller();
      in_reset = 1;
      pool.delete();
      current = null;
      picked  = issued;
    endfunction

    // Hand every read that the splitter held to the controller, ready at once,
    // unless the splitter is told to keep holding them
    function void release_splitter();
      if (issue_hold) return;
      while (splitter.size() > 0) begin
        rrm_read r;
        r = splitter.pop_front();
        r.ready_cycle = 0;
        r.issue_index = issued++;
        pool.push_back(r);
      end
    endfunction

    // Return one of the oldest ready reads, so that the channel never idles
    // while one is ready, and the oldest once it has waited too long. Parked
    // reads stay in the pool until the test lets them go.
    function rrm_read pick();
      int      ready[$];
      int      chosen;
      rrm_read r;
      if (span > 0) return pick_in_span();
      for (int i = 0; i < pool.size() && ready.size() < window; i++)
        if (pool[i].ready_cycle <= cycle && !pool[i].parked) ready.push_back(i);
      if (ready.size() == 0) return null;
      chosen = pool[ready[0]].ready_cycle + age_limit < cycle ? ready[0] : ready[urange(0, ready.size() - 1)];
      r = pool[chosen];
      pool.delete(chosen);
      return r;
    endfunction

    // Return any ready read of the first span in issue order, but the oldest
    // once span - 1 later reads have overtaken it. No read is then ever
    // overtaken by more than span - 1 reads issued after it.
    function rrm_read pick_in_span();
      int      ready[$];
      int      chosen;
      longint  overtaken;
      rrm_read r;
      if (pool.size() == 0) return null;
      if (pool[0].issue_index + span - 1 <= picked) begin
        if (pool[0].ready_cycle > cycle || pool[0].parked) return null;
        chosen = 0;
      end else begin
        for (int i = 0; i < pool.size() && i < span; i++)
          if (pool[i].ready_cycle <= cycle && !pool[i].parked) ready.push_back(i);
        if (ready.size() == 0) return null;
        chosen = ready[urange(0, ready.size() - 1)];
      end
      // Count the later reads returned before this one. The pool stays in
      // issue order, so the reads ahead of it are the older ones still held.
      r         = pool[chosen];
      overtaken = picked - (r.issue_index - chosen);
      if (overtaken > most_overtaken) most_overtaken = overtaken;
      pool.delete(chosen);
      picked++;
      return r;
    endfunction

    function void present(rrm_read r, bit half);
      out_valid = 1;
      out_data  = r.data[half];
      out_ctx   = r.ctx;
      out_chunk = r.chunk;
      out_slot  = r.slot;
      out_half  = half;
      out_error = r.error[half];
      out_epoch = r.epoch;
    endfunction

    // Choose the beat that the next dfi edge captures
    function void step();
      bit legal;
      out_valid = 0;
      out_stray = 0;
      legal     = 0;
      if (in_reset) begin
        if (stray != null) begin
          present(stray, stray.upper_only);
          out_stray = 1;
          stray = null;
        end
      end else if (current != null) begin
        present(current, 1);
        current = null;
        legal   = 1;
        chunks_returned++;
      end else if (!hold && budget != 0 && cycle >= resume_cycle && !chance(gap_permille)) begin
        rrm_read r;
        r = pick();
        if (r != null) begin
          present(r, 0);
          current = r;
          legal   = 1;
          if (budget > 0) budget--;
        end
      end
      out_drained = !legal && empty();
    endfunction
  endclass

  // Bit k of the map is the channel of chunk k
  function automatic bit [31:0] interleaved_map(bit start);
    return start ? 32'h5555_5555 : 32'hAAAA_AAAA;
  endfunction

  function automatic bit [31:0] random_map();
    return 32'(next_random());
  endfunction

  // Chunk numbers of a burst in the order the splitter issues them
  function automatic void chunk_order(order_e order, int chunks, ref int list[$]);
    list.delete();
    case (order)
      ORDER_REVERSE:
        for (int k = chunks - 1; k >= 0; k--) list.push_back(k);
      ORDER_PAIRS:
        for (int k = 0; k < chunks; k += 2) begin
          if (k + 1 < chunks) list.push_back(k + 1);
          list.push_back(k);
        end
      ORDER_FIRST_LAST: begin
        for (int k = 1; k < chunks; k++) list.push_back(k);
        list.push_back(0);
      end
      default:
        for (int k = 0; k < chunks; k++) list.push_back(k);
    endcase
  endfunction

endpackage
