// Kranj-RRM reference model
`timescale 1ns/1ps

package rrm_ref_pkg;

  localparam int MAX_CONTEXTS  = 128;
  localparam int BUILT_CONTEXTS = 64;
  localparam int RING_SLOTS    = 64;
  localparam int QUEUES        = 16;
  localparam int BYPASS_CYCLES = 6;
  localparam int SLICE_CYCLES  = 10;

  // A chunk completed this close to a channel reset may leave either way
  localparam int RESET_WINDOW = 4;

  // Beats of a chunk marked by a channel reset that leave within this many
  // cycles of the reset may still carry their data, because the mark needs
  // the reset synchroniser and the capture pipeline to settle first.
  localparam int MARK_GRACE = 16;

  localparam bit [31:0] IDENT_BUILT = {16'h524D, 8'h02, 8'(BUILT_CONTEXTS - 1)};
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam bit [31:0] CONTROL_BITS  = 32'h0000_0007;
  localparam bit [31:0] FREEZE_BIT    = 32'h0000_0004;
  localparam bit [1:0]  OKAY        = 2'b00;
  localparam bit [1:0]  SLVERR      = 2'b10;

  // A change of the counter freeze takes effect within this many aclk cycles
  localparam int FREEZE_CYCLES = 4;

  // Counter registers, in address order from 0x04
  localparam int COUNTERS    = 6;
  localparam int CNT_BEATS   = 0;
  localparam int CNT_BYPASS  = 1;
  localparam int CNT_DROP0   = 2;
  localparam int CNT_DROP1   = 3;
  localparam int CNT_ERRORS  = 4;
  localparam int CNT_BURSTS  = 5;
  localparam longint HISTORY = 256;

  // Run state shared by the bench
  longint      cycle;
  int unsigned errors;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  function automatic void report(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Bench random source, independent of the simulator seed
  longint unsigned prng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(longint unsigned seed);
    prng_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    if (prng_state == 0) prng_state = 1;
  endfunction

  function automatic longint unsigned next_random();
    prng_state ^= prng_state >> 12;
    prng_state ^= prng_state << 25;
    prng_state ^= prng_state >> 27;
    return prng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % longint'(longint'(high) - longint'(low) + 1));
  endfunction

  function automatic bit chance(int permille);
    return urange(0, 999) < permille;
  endfunction

  // Operands are drawn one by one, so every simulator draws them in the same order
  function automatic bit [255:0] random_data();
    bit [255:0] value;
    for (int i = 0; i < 4; i++) value[64 * i +: 64] = next_random();
    return value;
  endfunction

  // One burst from acceptance to its last beat
  class rrm_burst;
    int unsigned serial;
    bit [7:0]    id;
    int          beats;
    int          chunks;
    bit [31:0]   map;
    int          ctx;
    int          first_slot[2];
    int          count[2];
    bit [1:0]    epoch;
    int          chunk_slot[32];

    // Per half, indexed like beats: half h is beat h, and half B of an
    // odd burst is the upper half that is discarded.
    bit          arrived[64];
    bit          error[64];
    bit [255:0]  data[64];
    longint      arrival[64];
    bit          marked[64];
    bit          either[64];
    longint      mark_cycle[64];
    longint      deadline[64];
    longint      source[64];
    longint      deliverable_at[64];

    int          deliverable;
    int          next_beat;

    // The fields are set by a method, because constructor arguments can
    // arrive corrupted in Verilator 5.046
    function void setup(int unsigned serial, bit [7:0] id, int beats, bit [31:0] map);
      this.serial = serial;
      this.id     = id;
      this.beats  = beats;
      this.chunks = (beats + 1) / 2;
      this.map    = map;
      ctx         = -1;
      count       = '{0, 0};
      for (int k = 0; k < chunks; k++) count[map[k]]++;
      for (int h = 0; h < 64; h++) begin
        arrived[h]        = 0;
        error[h]          = 0;
        data[h]           = '0;
        arrival[h]        = -1;
        marked[h]         = 0;
        either[h]         = 0;
        mark_cycle[h]     = -1;
        deadline[h]       = -1;
        source[h]         = -1;
        deliverable_at[h] = -1;
      end
      deliverable = 0;
      next_beat   = 0;
    endfunction

    function bit available(int beat);
      return arrived[beat] || marked[beat];
    endfunction

    function string name();
      return $sformatf("burst %0d (id %02h, %0d beats, ctx %0d)", serial, id, beats, ctx);
    endfunction
  endclass

  // Upper half of the last chunk of an odd burst that completed without it
  typedef struct {
    int ch;
    int ctx;
    int chunk;
    int slot;
  } late_half_t;

  class rrm_ref_model;
    rrm_burst    owner[MAX_CONTEXTS];
    int          contexts;
    late_half_t  late[$];
    rrm_burst    order[QUEUES][$];
    rrm_burst    waiting[$];
    bit          busy[2][RING_SLOTS];
    int          tail[2];
    int          head[2];
    int          used[2];
    bit [1:0]    epoch;
    int unsigned serial;
    int          live;
    longint unsigned count[COUNTERS];
    longint unsigned uncounted[COUNTERS];
    longint unsigned doubt[COUNTERS];
    longint unsigned history[COUNTERS][HISTORY];
    longint unsigned stale[2];
    longint unsigned wraps[2];

    // Latency checking
    bit          latency_armed;
    bit          bypass_enabled;
    int          least_margin;
    int          bypass_checks;
    int          slice_checks;

    // Returns that match no live burst are counted instead of failed
    bit          tolerate_stale;
    bit          touched;

    // Counter freeze as last set, and the cycle of its last change
    bit          frozen;
    longint      freeze_cycle;

    // Returns dropped on the aclk edge before a change of the freeze
    longint      last_drop[2];
    int          edge_drops;

    // Events of the current cycle that are not in doubt, counted and left out
    longint      tally_cycle[COUNTERS];
    longint unsigned counted_now[COUNTERS];
    longint unsigned uncounted_now[COUNTERS];

    function new();
      epoch          = 2'b00;
      serial         = 0;
      contexts       = MAX_CONTEXTS;
      latency_armed  = 0;
      bypass_enabled = 1;
      tolerate_stale = 0;
      touched        = 0;
      least_margin   = 1000;
      bypass_checks  = 0;
      slice_checks   = 0;
      wraps          = '{0, 0};
      frozen         = 0;
      freeze_cycle   = -FREEZE_CYCLES - 1;
      last_drop      = '{-1, -1};
      edge_drops     = 0;
      for (int i = 0; i < COUNTERS; i++) tally_cycle[i] = -1;
      clear();
    endfunction

    // Clear every burst, ring and counter, as aresetn does
    function void clear();
      for (int c = 0; c < MAX_CONTEXTS; c++) owner[c] = null;
      for (int q = 0; q < QUEUES; q++) order[q].delete();
      waiting.delete();
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < RING_SLOTS; s++) busy[r][s] = 0;
        tail[r]  = 0;
        head[r]  = 0;
        used[r]  = 0;
        stale[r] = 0;
      end
      live = 0;
      late.delete();
      for (int i = 0; i < COUNTERS; i++) begin
        count[i]     = 0;
        uncounted[i] = 0;
        doubt[i]     = 0;
        tally_cycle[i] = -1;
      end
    endfunction

    function void record_history();
      for (int i = 0; i < COUNTERS; i++) history[i][int'(cycle % HISTORY)] = counter_low(i);
    endfunction

    function longint unsigned count_at(int index, longint at_cycle);
      if (at_cycle < 0 || cycle - at_cycle >= HISTORY) return 0;
      return history[index][int'(at_cycle % HISTORY)];
    endfunction

    function bit [31:0] ident_value();
      return {16'h524D, 8'h02, 8'(contexts - 1)};
    endfunction

    // Record a change of CONTROL bit 2 on the cycle in which csr_ack rose for its write, or in
    // which reg_rst_n took effect
    // A dropped return reaches its counter one aclk cycle later than a beat, so the events of
    // the cycle of the change itself are in doubt too, also those counted before the call.
    function void set_freeze(bit value);
      if (value == frozen) return;
      frozen       = value;
      freeze_cycle = cycle;
      for (int ch = 0; ch < 2; ch++)
        if (last_drop[ch] == cycle) edge_drops++;
      for (int i = 0; i < COUNTERS; i++) begin
        if (tally_cycle[i] != cycle) continue;
        doubt[i]         += counted_now[i] + uncounted_now[i];
        uncounted[i]     -= uncounted_now[i];
        counted_now[i]   = 0;
        uncounted_now[i] = 0;
      end
    endfunction

    // Count one event. count holds every event, and the counter leaves out those of the freeze.
    // An event in the cycle of a change of the freeze and the cycles after it may be left out or
    // not.
    function void tally(int index);
      if (tally_cycle[index] != cycle) begin
        tally_cycle[index]   = cycle;
        counted_now[index]   = 0;
        uncounted_now[index] = 0;
      end
      count[index]++;
      if (cycle >= freeze_cycle && cycle <= freeze_cycle + FREEZE_CYCLES) begin
        doubt[index]++;
      end else if (frozen) begin
        uncounted[index]++;
        uncounted_now[index]++;
      end else begin
        counted_now[index]++;
      end
    endfunction

    // Range of values that a counter may read now
    function longint unsigned counter_high(int index);
      return count[index] - uncounted[index];
    endfunction

    function longint unsigned counter_low(int index);
      return count[index] - uncounted[index] - doubt[index];
    endfunction

    function int ring_free(int r);
      return RING_SLOTS - used[r];
    endfunction

    // Tell whether the waiting descriptor meets every condition that the model sees
    function bit can_allocate();
      rrm_burst b;
      if (waiting.size() == 0) return 0;
      b = waiting[0];
      return live < contexts && b.count[0] <= ring_free(0) && b.count[1] <= ring_free(1);
    endfunction

    // Count the beats that could leave now
    function int waiting_beats();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++)
        foreach (order[q][i]) begin
          total += order[q][i].deliverable - order[q][i].next_beat;
          if (order[q][i].deliverable < order[q][i].beats) break;
        end
      return total;
    endfunction

    // Tell how long the oldest deliverable beat has waited, or -1 for none
    function longint oldest_wait();
      longint oldest;
      oldest = -1;
      for (int q = 0; q < QUEUES; q++)
        if (order[q].size() > 0 && order[q][0].deliverable > order[q][0].next_beat)
          if (oldest < 0 || cycle - order[q][0].deliverable_at[order[q][0].next_beat] > oldest)
            oldest = cycle - order[q][0].deliverable_at[order[q][0].next_beat];
      return oldest;
    endfunction

    function bit idle();
      return live == 0 && waiting.size() == 0;
    endfunction

    // Record one descriptor handshake
    function rrm_burst accept(bit [7:0] id, int beats, bit [31:0] map);
      rrm_burst b;
      if (waiting.size() != 0)
        fail($sformatf("descriptor accepted while burst %0d still waits for allocation",
                       waiting[0].serial));
      b = new();
      b.setup(serial++, id, beats, map);
      waiting.push_back(b);
      return b;
    endfunction

    // Check an allocation against the predicted rings and epochs
    function rrm_burst allocate(int ctx, int slot0, int slot1, bit [1:0] epoch_out);
      rrm_burst b;
      int       given[2];
      if (waiting.size() == 0) begin
        fail($sformatf("allocation of ctx %0d without an accepted descriptor", ctx));
        return null;
      end
      b = waiting.pop_front();
      given = '{slot0, slot1};
      if (ctx >= contexts) begin
        fail($sformatf("burst %0d given ctx %0d of %0d contexts", b.serial, ctx, contexts));
        ctx = ctx % contexts;
      end

      if (slot0 != tail[0] || slot1 != tail[1])
        fail($sformatf("%s: desc_slot0/1 = %0d/%0d, expected %0d/%0d",
                       b.name(), slot0, slot1, tail[0], tail[1]));
      if (epoch_out !== epoch)
        fail($sformatf("%s: desc_epoch = %b, expected %b", b.name(), epoch_out, epoch));
      if (owner[ctx] != null)
        fail($sformatf("ctx %0d given to burst %0d while %s is live",
                       ctx, b.serial, owner[ctx].name()));
      if (b.count[0] > ring_free(0) || b.count[1] > ring_free(1))
        fail($sformatf("burst %0d allocated with %0d/%0d chunks into %0d/%0d free slots",
                       b.serial, b.count[0], b.count[1], ring_free(0), ring_free(1)));
      for (int r = 0; r < 2; r++)
        for (int j = 0; j < b.count[r]; j++)
          if (busy[r][(tail[r] + j) % RING_SLOTS])
            fail($sformatf("burst %0d given slot %0d of ring %0d, which a live burst holds",
                           b.serial, (tail[r] + j) % RING_SLOTS, r));

      // Tag the chunks with the slots the block gave, as the splitter does
      b.ctx        = ctx;
      b.first_slot = given;
      b.epoch      = epoch_out;
      begin
        int j[2];
        j = '{0, 0};
        for (int k = 0; k < b.chunks; k++) begin
          b.chunk_slot[k] = (given[b.map[k]] + j[b.map[k]]) % RING_SLOTS;
          j[b.map[k]]++;
        end
      end

      // Advance the predicted rings
      for (int r = 0; r < 2; r++) begin
        for (int j = 0; j < b.count[r]; j++) busy[r][(tail[r] + j) % RING_SLOTS] = 1;
        if (tail[r] + b.count[r] >= RING_SLOTS) wraps[r]++;
        tail[r] = (tail[r] + b.count[r]) % RING_SLOTS;
        used[r] += b.count[r];
      end

      if (owner[ctx] == null) live++;
      owner[ctx] = b;
      order[b.id[3:0]].push_back(b);
      tally(CNT_BURSTS);
      return b;
    endfunction

    // Record one beat captured at a dfi edge of channel ch. A return is dropped
    // while an epoch change of its channel is pending, whatever its epoch bit,
    // and the drop is not counted while aresetn holds the counters cleared.
    function void capture(int ch, int ctx, int chunk, int slot, bit half, bit err, bit tag_epoch,
                          bit [255:0] data, bit pending, bit counting);
      rrm_burst b;
      int       h;
      if (pending || tag_epoch != epoch[ch]) begin
        if (counting) tally(CNT_DROP0 + ch);
        last_drop[ch] = cycle;
        return;
      end

      // The last beat of an odd burst can leave before the discarded half arrives
      foreach (late[i])
        if (late[i].ch == ch && late[i].ctx == ctx && late[i].chunk == chunk && late[i].slot == slot && half) begin
          late.delete(i);
          return;
        end

      b = owner[ctx];
      if (b == null) begin
        if (tolerate_stale) stale[ch]++;
        else fail($sformatf("channel %0d returned ctx %0d, which is not live", ch, ctx));
        return;
      end

      // These only catch faults of the bench's own channel models
      h = 2 * chunk + half;
      if (chunk >= b.chunks || b.map[chunk] != ch || b.chunk_slot[chunk] != slot || b.arrived[h]
          || (half && !b.arrived[h - 1])) begin
        fail($sformatf("channel %0d return ctx %0d chunk %0d half %0d slot %0d does not fit %s",
                       ch, ctx, chunk, half, slot, b.name()));
        return;
      end

      b.arrived[h] = 1;
      b.error[h]   = err;
      b.data[h]    = data;
      b.arrival[h] = cycle;
      touched      = 1;
    endfunction

    // Note the beats that became deliverable with the captures of this edge
    function void settle();
      rrm_burst grown[$];
      int       firsts[$];
      int       pending;
      if (!touched) return;
      touched = 0;
      pending = waiting_beats();
      for (int q = 0; q < QUEUES; q++)
        foreach (order[q][i]) begin
          rrm_burst x;
          int       first;
          x     = order[q][i];
          first = x.deliverable;
          while (x.deliverable < x.beats && x.available(x.deliverable)) begin
            x.deliverable_at[x.deliverable] = cycle;
            x.deliverable++;
          end
          if (x.deliverable > first) begin
            grown.push_back(x);
            firsts.push_back(first);
          end
          if (x.deliverable < x.beats) break;
        end
      if (latency_armed && grown.size() == 1) set_deadlines(grown[0], firsts[0], pending);
    endfunction

    // The limits hold only when no earlier deliverable beat still waits. The
    // lower half of the chunk whose upper half arrives now is not counted,
    // because it arrives just two cycles earlier and no design could have sent
    // it yet. When both channels complete beats of one burst at the same edge,
    // the bypass limit holds for the first of them only, and the slice limit
    // counts from it.
    function void set_deadlines(rrm_burst x, int first, int pending);
      bit upper;
      bit own_lower;
      own_lower = first % 2 == 1 && x.next_beat == first - 1 && x.arrival[first - 1] == cycle - 2;
      if (!(pending == 0 || (pending == 1 && own_lower))) return;
      upper = 0;
      for (int beat = first; beat < x.deliverable; beat++)
        if (beat % 2 == 1 && x.arrival[beat] == cycle) upper = 1;
      for (int beat = first; beat < x.deliverable; beat++) begin
        longint limit;
        limit = -1;
        if (bypass_enabled && beat == first && x.arrival[beat] == cycle) limit = cycle + BYPASS_CYCLES;
        if (upper && (limit < 0 || cycle + SLICE_CYCLES + beat - first < limit))
          limit = cycle + SLICE_CYCLES + beat - first;
        x.deadline[beat] = limit;
        x.source[beat]   = cycle;
      end
    endfunction

    // Mark the chunks of channel ch that a channel reset cut off
    function void channel_reset(int ch, longint fall_cycle);
      for (int i = late.size() - 1; i >= 0; i--)
        if (late[i].ch == ch) late.delete(i);
      for (int q = 0; q < QUEUES; q++)
        foreach (order[q][i]) cut_off(order[q][i], ch, fall_cycle);
    endfunction

    // Mark the chunks of one burst on channel ch that have not completed
    function void cut_off(rrm_burst b, int ch, longint fall_cycle);
      for (int k = 0; k < b.chunks; k++) begin
        int upper;
        if (b.map[k] != ch) continue;
        upper = 2 * k + 1;
        for (int beat = 2 * k; beat <= upper && beat < b.beats; beat++) begin
          if (beat < b.next_beat) continue;
          if (!b.arrived[upper]) begin
            b.marked[beat]     = 1;
            b.mark_cycle[beat] = fall_cycle;
          end else if (b.arrival[upper] >= fall_cycle - RESET_WINDOW) begin
            b.either[beat] = 1;
          end
        end
      end
      touched = 1;
    endfunction

    // Check one R handshake
    function void r_accept(bit [255:0] data, bit [7:0] id, bit [1:0] resp, bit last);
      rrm_burst b;
      int       q;
      int       beat;
      bit       free_data;
      q = id[3:0];
      tally(CNT_BEATS);
      if (resp == SLVERR) tally(CNT_ERRORS);
      if (order[q].size() == 0) begin
        fail($sformatf("R beat with RID %02h, but queue %0d holds no live burst", id, q));
        return;
      end
      b    = order[q][0];
      beat = b.next_beat;

      if (id != b.id)
        fail($sformatf("RID %02h where beat %0d of %s was due", id, beat, b.name()));
      if (last != (beat == b.beats - 1))
        fail($sformatf("RLAST %0b on beat %0d of %s", last, beat, b.name()));
      if (!b.available(beat))
        fail($sformatf("beat %0d of %s left before it arrived", beat, b.name()));
      else if (b.arrived[beat] && !b.marked[beat] && b.arrival[beat] >= cycle)
        fail($sformatf("beat %0d of %s left on the edge that captured it", beat, b.name()));

      // Response and data
      free_data = 0;
      if (b.marked[beat] && !(b.arrived[beat] && cycle <= b.mark_cycle[beat] + MARK_GRACE)) begin
        free_data = 1;
        if (resp != SLVERR)
          fail($sformatf("beat %0d of %s: RRESP %b, expected SLVERR after a channel reset",
                         beat, b.name(), resp));
      end else if (b.marked[beat] || b.either[beat]) begin
        free_data = resp == SLVERR;
        if (resp != SLVERR && resp != OKAY)
          fail($sformatf("beat %0d of %s: RRESP %b", beat, b.name(), resp));
      end else if (resp !== (b.error[beat] ? SLVERR : OKAY)) begin
        fail($sformatf("beat %0d of %s: RRESP %b, expected %b",
                       beat, b.name(), resp, b.error[beat] ? SLVERR : OKAY));
      end
      if (!free_data && b.arrived[beat] && data !== b.data[beat])
        fail($sformatf("beat %0d of %s: RDATA %h, expected %h",
                       beat, b.name(), data, b.data[beat]));

      // Count the latency from the capture edge to the edge that launched the beat
      if (latency_armed && b.deadline[beat] >= 0) begin
        int taken;
        int limit;
        taken = int'(cycle - 1 - b.source[beat]);
        limit = int'(b.deadline[beat] - b.source[beat]);
        if (limit == BYPASS_CYCLES) bypass_checks++;
        else slice_checks++;
        report($sformatf("latency: beat %0d of %s offered %0d cycles after its edge (limit %0d)",
                         beat, b.name(), taken, limit));
        if (cycle - 1 > b.deadline[beat])
          fail($sformatf("beat %0d of %s offered %0d cycles after its edge, limit %0d",
                         beat, b.name(), taken, limit));
        if (limit - taken < least_margin) least_margin = limit - taken;
      end

      // Free the slot once the chunk has left, and the burst with its last beat
      b.next_beat++;
      if (beat % 2 == 1 || beat == b.beats - 1) free_slot(b.map[beat / 2], b.chunk_slot[beat / 2]);
      if (beat == b.beats - 1) begin
        // A chunk cut off by a channel reset never sends its discarded half
        if (b.beats % 2 == 1 && !b.arrived[b.beats] && !b.marked[b.beats - 1]) begin
          late_half_t entry;
          entry.ch    = b.map[b.chunks - 1];
          entry.ctx   = b.ctx;
          entry.chunk = b.chunks - 1;
          entry.slot  = b.chunk_slot[b.chunks - 1];
          late.push_back(entry);
        end
        void'(order[q].pop_front());
        if (owner[b.ctx] == b) begin
          owner[b.ctx] = null;
          live--;
        end
      end
    endfunction

    function void free_slot(int r, int slot);
      busy[r][slot] = 0;
      while (used[r] > 0 && !busy[r][head[r]]) begin
        head[r] = (head[r] + 1) % RING_SLOTS;
        used[r]--;
      end
    endfunction

    function string describe();
      string text;
      int    shown;
      text  = $sformatf("%0d live, %0d waiting", live, waiting.size());
      shown = 0;
      for (int q = 0; q < QUEUES; q++)
        if (order[q].size() > 0 && shown < 4) begin
          rrm_burst b;
          b = order[q][0];
          text = {text, $sformatf("; queue %0d head %s at beat %0d, %0d deliverable",
                                  q, b.name(), b.next_beat, b.deliverable)};
          shown++;
        end
      return text;
    endfunction
  endclass

endpackage
