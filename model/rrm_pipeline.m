-- Kranj-RRM pipeline model

const
  CONTEXT_COUNT : 2;
  RING_SLOTS : 2;
  QUEUE_COUNT : 2;
  MAX_BEATS : 3;
  MAX_CHUNKS : 2;
  CREDITS : 5;
  SKID_ENTRIES : 4;
  OUTPUT_ENTRIES : SKID_ENTRIES + 1;
  STAGES : 3;
  REGISTER_ENTRIES : 3;

  -- Proposed change. With false, contexts and slots are freed at the grant,
  -- and the run ends with the counterexample that model.mk expects.
  FREE_AT_ACCEPT : true;

  -- Loader of release 2.5. With true, the pick addresses the context store
  -- and the read stage lands the entry, so a load takes two cycles, and a
  -- queue may be picked again while its list head is being read.
  LOADER_2_5 : false;

type
  Context : scalarset(CONTEXT_COUNT);
  Queue : scalarset(QUEUE_COUNT);
  Channel : scalarset(2);
  Half : 0..1;
  Slot : 0..RING_SLOTS-1;
  SlotCount : 0..RING_SLOTS;
  Chunk : 0..MAX_CHUNKS-1;
  ChunkCount : 0..MAX_CHUNKS;
  BeatCount : 1..MAX_BEATS;
  Beat : 0..MAX_BEATS-1;
  BeatIndex : 0..MAX_BEATS;
  CreditCount : 0..CREDITS;
  OutputIndex : 0..OUTPUT_ENTRIES-1;
  OutputCount : 0..OUTPUT_ENTRIES;
  Depth : 0..CONTEXT_COUNT;
  Position : 0..CONTEXT_COUNT-1;
  Stage : 1..STAGES;
  EntryIndex : 0..REGISTER_ENTRIES-1;
  EntryCount : 0..REGISTER_ENTRIES;
  LoadCount : 0..2;

  Descriptor : record
    queue : Queue;
    beats : BeatCount;
    map : array [Chunk] of Channel;
  end;

  -- beat on its way from the grant to the R channel
  BeatTag : record
    valid : boolean;
    context : Context;
    queue : Queue;
    beat : Beat;
    last : boolean;
  end;

  -- one 32-byte half of a chunk on a channel port or in a register
  HalfTag : record
    valid : boolean;
    context : Context;
    chunk : Chunk;
    half : Half;
  end;

  HandOff : record
    first : boolean;
    tag : HalfTag;
  end;

  -- slice word, tagged with the return that wrote it
  Word : record
    written : boolean;
    context : Context;
    chunk : Chunk;
    half : Half;
  end;

  RingSlot : record
    held : boolean;
    word : array [Half] of Word;
  end;

  Ring : record
    tail : Slot;
    head : Slot;
    used : SlotCount;
    slots : array [Slot] of RingSlot;
  end;

  -- context store, tracker row and the head's beat index
  Burst : record
    held : boolean;
    desc : Descriptor;
    first_slot : array [Channel] of Slot;
    arrived : array [Chunk] of boolean;
    granted : BeatIndex;
  end;

  -- register entry, with its own copy of the arrival bits
  Entry : record
    context : Context;
    arrived : array [Chunk] of boolean;
  end;

  -- register entries, then the linked list
  OrderQueue : record
    held : EntryCount;
    entries : array [EntryIndex] of Entry;
    listed : boolean;
    list_head : Context;
    list_tail : Context;
  end;

  -- loader stage register, the arrival bits are read in the read stage
  Load : record
    valid : boolean;
    queue : Queue;
    entry : Entry;
  end;

  -- desc_alloc_valid, the burst joins its queue in the next cycle
  Joining : record
    valid : boolean;
    queue : Queue;
    context : Context;
  end;

  ReadState : enum { READ_IDLE, READ_HELD, READ_UPPER_DUE };

  StartIndex : 0..1;
  ChunkStart : record
    on : boolean;
    context : Context;
    chunk : Chunk;
  end;
  ChunkStarts : array [StartIndex] of ChunkStart;

  -- reference order seen on desc_alloc_valid
  ExpectedBurst : record
    context : Context;
    beats : BeatCount;
  end;
  Expected : record
    depth : Depth;
    entries : array [Position] of ExpectedBurst;
    beat : Beat;
  end;

var
  dfi_edge_next : boolean;
  input_full : boolean;
  input : Descriptor;
  bursts : array [Context] of Burst;
  rings : array [Channel] of Ring;
  queues : array [Queue] of OrderQueue;
  links : array [Context] of Context;
  joining : Joining;
  picked : Load;
  assembling : Load;
  last_pick : Queue;
  reads : array [Context] of array [Chunk] of ReadState;
  capture : array [Channel] of HalfTag;
  handoff : array [Channel] of HandOff;
  bypass_match : array [Channel] of boolean;
  last_grant : Queue;
  credits : CreditCount;
  bypass_delay : array [Stage] of BeatTag;
  slice_stage : array [Channel] of array [Stage] of BeatTag;
  output : array [OutputIndex] of BeatTag;
  output_count : OutputCount;
  expected : array [Queue] of Expected;

-- Burst geometry

function chunk_count(beats : BeatCount) : ChunkCount;
begin
  return (beats - 1) / 2 + 1;
end;

function last_beat_of_chunk(beats : BeatCount; k : Chunk) : Beat;
begin
  if 2 * k + 1 < beats then
    return 2 * k + 1;
  end;
  return beats - 1;
end;

function chunks_on_channel(desc : Descriptor; c : Channel) : ChunkCount;
var
  count : ChunkCount;
begin
  count := 0;
  for k : Chunk do
    if k < chunk_count(desc.beats) & desc.map[k] = c then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_of(ctx : Context; k : Chunk) : Slot;
var
  c : Channel;
  position : ChunkCount;
begin
  c := bursts[ctx].desc.map[k];
  position := 0;
  for i : Chunk do
    if i < k & bursts[ctx].desc.map[i] = c then
      position := position + 1;
    end;
  end;
  return (bursts[ctx].first_slot[c] + position) % RING_SLOTS;
end;

-- Reference view

function live_on_r(ctx : Context) : boolean;
begin
  return exists q : Queue do
           exists p : Position do
             p < expected[q].depth & expected[q].entries[p].context = ctx
           end
         end;
end;

function beats_accepted(ctx : Context) : BeatIndex;
begin
  for q : Queue do
    if expected[q].depth > 0 & expected[q].entries[0].context = ctx then
      return expected[q].beat;
    end;
  end;
  return 0;
end;

-- Bursts at the front of the reference whose last beat is granted
function finished_bursts(q : Queue) : Depth;
var
  count : Depth;
  burst : Context;
begin
  count := 0;
  for p : Position do
    if p < expected[q].depth then
      burst := expected[q].entries[p].context;
      if !bursts[burst].held | bursts[burst].granted = expected[q].entries[p].beats then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function slot_busy_on_r(c : Channel; s : Slot) : boolean;
begin
  return exists ctx : Context do
           live_on_r(ctx) &
           exists k : Chunk do
             k < chunk_count(bursts[ctx].desc.beats) &
             bursts[ctx].desc.map[k] = c &
             slot_of(ctx, k) = s &
             beats_accepted(ctx) <= last_beat_of_chunk(bursts[ctx].desc.beats, k)
           end
         end;
end;

function tag_names(tag : HalfTag; ctx : Context) : boolean;
begin
  return tag.valid & tag.context = ctx;
end;

-- A context may only be freed once nothing on its way in still names it.
function context_referenced(ctx : Context) : boolean;
begin
  return (exists k : Chunk do reads[ctx][k] != READ_IDLE end)
         | exists c : Channel do
             tag_names(capture[c], ctx) | tag_names(handoff[c].tag, ctx)
           end;
end;

-- Queue heads

function head_ready(q : Queue) : boolean;
begin
  return queues[q].held > 0;
end;

function head_context(q : Queue) : Context;
begin
  return queues[q].entries[0].context;
end;

function needed_beat(q : Queue) : Beat;
begin
  return bursts[head_context(q)].granted;
end;

function handoff_matches(c : Channel; q : Queue) : boolean;
begin
  return handoff[c].first & head_ready(q)
         & handoff[c].tag.context = head_context(q)
         & 2 * handoff[c].tag.chunk + handoff[c].tag.half = needed_beat(q);
end;

function bypass_channel_ready(c : Channel; q : Queue) : boolean;
begin
  return bypass_match[c] & head_ready(q) & handoff[c].tag.context = head_context(q);
end;

function bypass_ready(q : Queue) : boolean;
begin
  return exists c : Channel do bypass_channel_ready(c, q) end;
end;

-- The head's own arrival bits, not the tracker row.
function slice_ready(q : Queue) : boolean;
begin
  return head_ready(q) & queues[q].entries[0].arrived[needed_beat(q) / 2];
end;

function eligible(q : Queue) : boolean;
begin
  return bypass_ready(q) | slice_ready(q);
end;

-- Loader

function loads_in_flight(q : Queue) : LoadCount;
var
  count : LoadCount;
begin
  count := 0;
  if picked.valid & picked.queue = q then
    count := count + 1;
  end;
  if assembling.valid & assembling.queue = q then
    count := count + 1;
  end;
  return count;
end;

-- List head in the read stage
function reading(q : Queue) : boolean;
begin
  return picked.valid & picked.queue = q;
end;

-- A load counts as in flight up to the edge at which it lands, and the held
-- entries are counted before the pop of the cycle. In release 2.5 a queue
-- whose list head is being read is picked again only if the list holds a
-- burst behind that head.
function pickable(q : Queue) : boolean;
begin
  if LOADER_2_5 then
    return queues[q].listed
           & !(reading(q) & queues[q].list_head = queues[q].list_tail)
           & queues[q].held + loads_in_flight(q) < REGISTER_ENTRIES;
  end;
  return queues[q].listed
         & !(picked.valid & picked.queue = q)
         & queues[q].held + loads_in_flight(q) < REGISTER_ENTRIES;
end;

-- The reference holds the finished bursts, the entries, the loads, the rest
-- of the list and the joining burst, in that order. The load in the read
-- stage is also the list head until the end of its cycle.
function first_unpicked(q : Queue) : 0..CONTEXT_COUNT + REGISTER_ENTRIES + 2;
begin
  return finished_bursts(q) + queues[q].held + loads_in_flight(q);
end;

function list_end(q : Queue) : Depth;
begin
  if joining.valid & joining.queue = q then
    return expected[q].depth - 1;
  end;
  return expected[q].depth;
end;

function joins_directly(q : Queue) : boolean;
begin
  return !queues[q].listed & loads_in_flight(q) = 0
         & queues[q].held < REGISTER_ENTRIES;
end;

-- Write one arrival into every entry and load of its burst.
procedure merge_arrival(ctx : Context; k : Chunk);
begin
  for q : Queue do
    for i : EntryIndex do
      if i < queues[q].held & queues[q].entries[i].context = ctx then
        queues[q].entries[i].arrived[k] := true;
      end;
    end;
  end;
  if assembling.valid & assembling.entry.context = ctx then
    assembling.entry.arrived[k] := true;
  end;
end;

-- Ring and context release

procedure clear_slot(c : Channel; s : Slot);
begin
  undefine rings[c].slots[s];
  rings[c].slots[s].held := false;
  for h : Half do
    rings[c].slots[s].word[h].written := false;
  end;
end;

procedure advance_head(c : Channel);
begin
  while rings[c].used > 0 & !rings[c].slots[rings[c].head].held do
    rings[c].head := (rings[c].head + 1) % RING_SLOTS;
    rings[c].used := rings[c].used - 1;
  end;
end;

-- Free the slot of a beat that is the last one in it, and the context after
-- the last beat of the burst.
procedure release_after_beat(ctx : Context; beat : Beat);
var
  k : Chunk;
  c : Channel;
begin
  k := beat / 2;
  if beat = last_beat_of_chunk(bursts[ctx].desc.beats, k) then
    c := bursts[ctx].desc.map[k];
    clear_slot(c, slot_of(ctx, k));
    advance_head(c);
  end;
  if beat = bursts[ctx].desc.beats - 1 then
    undefine bursts[ctx];
    bursts[ctx].held := false;
  end;
end;

-- Output stage

procedure check_accepted(tag : BeatTag);
var
  wanted : ExpectedBurst;
  beat : Beat;
  q : Queue;
begin
  q := tag.queue;
  assert expected[q].depth > 0 "R beat with no burst allocated in its queue";
  wanted := expected[q].entries[0];
  beat := expected[q].beat;
  assert tag.context = wanted.context & tag.beat = beat
         "R beat out of order, lost or repeated";
  assert tag.last = (beat = wanted.beats - 1) "RLAST on the wrong beat";

  -- advance the queue
  if tag.last then
    for p : Position do
      if p + 1 < expected[q].depth then
        expected[q].entries[p] := expected[q].entries[p + 1];
      end;
    end;
    undefine expected[q].entries[expected[q].depth - 1];
    expected[q].depth := expected[q].depth - 1;
    expected[q].beat := 0;
  else
    expected[q].beat := beat + 1;
  end;
end;

procedure pop_output();
begin
  for i : OutputIndex do
    if i + 1 < output_count then
      output[i] := output[i + 1];
    end;
  end;
  undefine output[output_count - 1];
  output[output_count - 1].valid := false;
  output_count := output_count - 1;
end;

-- Slice read

-- The macro samples the read address at this edge. A word is written at a
-- dfi edge from the capture register, and the hand-off register holds it
-- until the next mid edge, so these two show the writes of this edge and the
-- edge before.
procedure read_slice(c : Channel; tag : BeatTag);
var
  k : Chunk;
  s : Slot;
  recent : HalfTag;
begin
  k := tag.beat / 2;
  s := slot_of(tag.context, k);
  for h : Half do
    assert rings[c].slots[s].word[h].written "slot read before both beats are written";
  end;
  if dfi_edge_next then
    recent := capture[c];
  else
    recent := handoff[c].tag;
  end;
  assert !(recent.valid & recent.context = tag.context & recent.chunk = k
           & recent.half = tag.beat % 2)
         "slot read within one edge of its write";
  assert rings[c].slots[s].word[tag.beat % 2].context = tag.context
         & rings[c].slots[s].word[tag.beat % 2].chunk = k
         & rings[c].slots[s].word[tag.beat % 2].half = tag.beat % 2
         "slot holds the data of another burst, chunk or half";
end;

-- Allocation

function can_allocate() : boolean;
begin
  return input_full
         & (exists ctx : Context do !bursts[ctx].held end)
         & forall c : Channel do
             rings[c].used + chunks_on_channel(input, c) <= RING_SLOTS
           end;
end;

procedure allocate(ctx : Context);
var
  c : Channel;
  s : Slot;
  q : Queue;
begin
  assert !live_on_r(ctx) "context given to a live burst";

  -- write the context store and clear the tracker row
  bursts[ctx].held := true;
  bursts[ctx].desc := input;
  for c2 : Channel do
    bursts[ctx].first_slot[c2] := rings[c2].tail;
  end;
  for k : Chunk do
    bursts[ctx].arrived[k] := false;
  end;
  bursts[ctx].granted := 0;

  -- claim ring slots and hand the reads to the splitter
  for k : Chunk do
    if k < chunk_count(input.beats) then
      c := input.map[k];
      s := slot_of(ctx, k);
      assert !rings[c].slots[s].held "slot given to two live bursts";
      assert !slot_busy_on_r(c, s) "slot given while a live burst holds it";
      rings[c].slots[s].held := true;
      reads[ctx][k] := READ_HELD;
    end;
  end;
  for c2 : Channel do
    rings[c2].tail := (rings[c2].tail + chunks_on_channel(input, c2)) % RING_SLOTS;
    rings[c2].used := rings[c2].used + chunks_on_channel(input, c2);
  end;

  -- join the order queue in the next cycle
  q := input.queue;
  assert !joining.valid "two allocations in consecutive cycles";
  joining.valid := true;
  joining.queue := q;
  joining.context := ctx;

  -- record the allocation for the reference
  expected[q].entries[expected[q].depth].context := ctx;
  expected[q].entries[expected[q].depth].beats := input.beats;
  expected[q].depth := expected[q].depth + 1;

  input_full := false;
  undefine input;
end;

-- Channel ingress

procedure capture_half(c : Channel; ctx : Context; k : Chunk; h : Half);
begin
  capture[c].valid := true;
  capture[c].context := ctx;
  capture[c].chunk := k;
  capture[c].half := h;
end;

procedure write_slice(c : Channel);
var
  s : Slot;
  h : Half;
begin
  assert bursts[capture[c].context].held "slice write for a context that is free";
  s := slot_of(capture[c].context, capture[c].chunk);
  h := capture[c].half;
  rings[c].slots[s].word[h].written := true;
  rings[c].slots[s].word[h].context := capture[c].context;
  rings[c].slots[s].word[h].chunk := capture[c].chunk;
  rings[c].slots[s].word[h].half := h;
end;

procedure start_chunk(ctx : Context; k : Chunk);
begin
  capture_half(bursts[ctx].desc.map[k], ctx, k, 0);
  reads[ctx][k] := READ_UPPER_DUE;
end;

-- Power-on

startstate "after reset"
begin
  dfi_edge_next := true;
  input_full := false;
  undefine input;
  for ctx : Context do
    undefine bursts[ctx];
    bursts[ctx].held := false;
    for k : Chunk do
      reads[ctx][k] := READ_IDLE;
    end;
  end;
  for c : Channel do
    rings[c].tail := 0;
    rings[c].head := 0;
    rings[c].used := 0;
    for s : Slot do
      clear_slot(c, s);
    end;
    undefine capture[c];
    capture[c].valid := false;
    undefine handoff[c];
    handoff[c].first := false;
    handoff[c].tag.valid := false;
    bypass_match[c] := false;
    for i : Stage do
      undefine slice_stage[c][i];
      slice_stage[c][i].valid := false;
    end;
  end;
  for q : Queue do
    undefine queues[q];
    queues[q].held := 0;
    queues[q].listed := false;
    undefine expected[q].entries;
    expected[q].depth := 0;
    expected[q].beat := 0;
  end;
  undefine last_grant;
  undefine links;
  undefine joining;
  joining.valid := false;
  undefine picked;
  picked.valid := false;
  undefine assembling;
  assembling.valid := false;
  undefine last_pick;
  credits := CREDITS;
  for i : Stage do
    undefine bypass_delay[i];
    bypass_delay[i].valid := false;
  end;
  for i : OutputIndex do
    undefine output[i];
    output[i].valid := false;
  end;
  output_count := 0;
end;

-- Clock edge

-- One call is one aclk edge. At a dfi edge each controller may start one
-- chunk, and a chunk whose lower half came at the previous dfi edge sends its
-- upper half.
procedure clock_edge(rready : boolean; starts : ChunkStarts);
var
  accepted : BeatTag;
  landing : BeatTag;
  granted : boolean;
  grant_queue : Queue;
  grant_ctx : Context;
  grant_tag : BeatTag;
  bypass_source : boolean;
  source : Channel;
  new_match : array [Channel] of boolean;
  allocating : boolean;
  lands : 0..3;
  emptied : boolean;
  picking : boolean;
  pick_queue : Queue;
  pick_context : Context;
  direct : boolean;
  linking : boolean;
  read_tail : Context;
  target : Queue;
  burst : Context;
begin
  -- Decide from the registers of this cycle

  -- take the R handshake
  undefine accepted;
  accepted.valid := output_count > 0 & rready;
  if accepted.valid then
    accepted := output[0];
  end;

  -- match hand-offs against the queue heads
  for c : Channel do
    new_match[c] := false;
    for q : Queue do
      if handoff_matches(c, q) then
        new_match[c] := true;
      end;
    end;
  end;

  -- pick a queue round-robin, one grant per cycle while a credit is left
  granted := false;
  undefine grant_queue;
  if credits > 0 then
    for q : Queue do
      if eligible(q) & (!granted | isundefined(last_grant) | grant_queue = last_grant) then
        granted := true;
        grant_queue := q;
      end;
    end;
  end;

  -- match hand-offs against a load that lands in a queue left with no entry
  -- In release 2.5 such a load is the candidate of its landing cycle, so a
  -- hand-off of its first beat in that cycle can send the beat by bypass.
  if LOADER_2_5 & picked.valid then
    target := picked.queue;
    emptied := queues[target].held = 0
               | (queues[target].held = 1 & granted & grant_queue = target
                  & needed_beat(target) = bursts[head_context(target)].desc.beats - 1);
    for c : Channel do
      if emptied & handoff[c].first & handoff[c].tag.context = picked.entry.context
         & 2 * handoff[c].tag.chunk + handoff[c].tag.half = 0 then
        new_match[c] := true;
      end;
    end;
  end;

  allocating := can_allocate();

  -- pick a queue for the loader, round-robin
  picking := false;
  undefine pick_queue;
  for q2 : Queue do
    if pickable(q2) & (!picking | isundefined(last_pick) | pick_queue = last_pick) then
      picking := true;
      pick_queue := q2;
    end;
  end;

  -- take the list head, or the link read beside a head in the read stage
  -- The join writes a link at its own edge, so the links already hold the
  -- word that the block takes from the pending link register.
  undefine pick_context;
  if picking then
    if LOADER_2_5 then
      assert first_unpicked(pick_queue) < list_end(pick_queue)
             "loader picks from a list with no burst left to pick";
    end;
    if LOADER_2_5 & reading(pick_queue) then
      pick_context := links[queues[pick_queue].list_head];
    else
      pick_context := queues[pick_queue].list_head;
    end;

    -- check the burst that addresses the context store
    if LOADER_2_5 then
      assert pick_context = expected[pick_queue].entries[first_unpicked(pick_queue)].context
             "loader picks a burst that is not first in its list";
    end;
  end;

  -- place the joining burst, and note the list tail for the read stage
  direct := joining.valid & joins_directly(joining.queue);
  linking := joining.valid & !direct & queues[joining.queue].listed;
  undefine read_tail;
  if picked.valid & queues[picked.queue].listed then
    read_tail := queues[picked.queue].list_tail;
  end;

  -- Output stage

  if accepted.valid then
    check_accepted(accepted);
    pop_output();
  end;

  -- land at most one beat, four edges after its grant
  lands := 0;
  undefine landing;
  landing.valid := false;
  if bypass_delay[STAGES].valid then
    landing := bypass_delay[STAGES];
    lands := lands + 1;
  end;
  for c : Channel do
    if slice_stage[c][STAGES].valid then
      landing := slice_stage[c][STAGES];
      lands := lands + 1;
    end;
  end;
  assert lands <= 1 "two beats land in one cycle";
  if landing.valid then
    assert output_count < OUTPUT_ENTRIES "skid buffer overflow";
    output[output_count] := landing;
    output_count := output_count + 1;
  end;

  -- Read pipelines

  for i := STAGES to 2 by -1 do
    bypass_delay[i] := bypass_delay[i - 1];
    for c : Channel do
      slice_stage[c][i] := slice_stage[c][i - 1];
    end;
  end;
  for c : Channel do
    if slice_stage[c][2].valid then
      read_slice(c, slice_stage[c][2]);
    end;
    undefine slice_stage[c][1];
    slice_stage[c][1].valid := false;
  end;
  undefine bypass_delay[1];
  bypass_delay[1].valid := false;

  -- Grant

  if granted then
    grant_ctx := head_context(grant_queue);
    grant_tag.valid := true;
    grant_tag.context := grant_ctx;
    grant_tag.queue := grant_queue;
    grant_tag.beat := bursts[grant_ctx].granted;
    grant_tag.last := grant_tag.beat = bursts[grant_ctx].desc.beats - 1;

    -- prefer the hand-off, which must still hold the beat
    bypass_source := false;
    for c : Channel do
      if bypass_channel_ready(c, grant_queue) then
        bypass_source := true;
        source := c;
      end;
    end;
    if bypass_source then
      assert 2 * handoff[source].tag.chunk + handoff[source].tag.half = grant_tag.beat
             "bypass grant for a beat the hand-off does not hold";
      bypass_delay[1] := grant_tag;
    else
      source := bursts[grant_ctx].desc.map[grant_tag.beat / 2];
      slice_stage[source][1] := grant_tag;
    end;
    credits := credits - 1;
    last_grant := grant_queue;

    -- advance the head, move the entries up after the last beat
    bursts[grant_ctx].granted := grant_tag.beat + 1;
    if grant_tag.last then
      for i : EntryIndex do
        if i + 1 < queues[grant_queue].held then
          queues[grant_queue].entries[i] := queues[grant_queue].entries[i + 1];
        end;
      end;
      undefine queues[grant_queue].entries[queues[grant_queue].held - 1];
      queues[grant_queue].held := queues[grant_queue].held - 1;
    end;
    if !FREE_AT_ACCEPT then
      release_after_beat(grant_ctx, grant_tag.beat);
    end;
  end;

  -- Loader

  -- land the assembled entry in the first entry free after the pop
  if assembling.valid then
    target := assembling.queue;
    assert queues[target].held < REGISTER_ENTRIES "load lands with no free entry";
    queues[target].entries[queues[target].held] := assembling.entry;
    queues[target].held := queues[target].held + 1;
  end;

  -- join the burst allocated in the cycle before
  if joining.valid then
    target := joining.queue;
    burst := joining.context;
    if direct then
      assert queues[target].held < REGISTER_ENTRIES "joining burst finds no free entry";
      queues[target].entries[queues[target].held].context := burst;
      queues[target].entries[queues[target].held].arrived := bursts[burst].arrived;
      queues[target].held := queues[target].held + 1;
    elsif linking then
      links[queues[target].list_tail] := burst;
      queues[target].list_tail := burst;
    else
      queues[target].listed := true;
      queues[target].list_head := burst;
      queues[target].list_tail := burst;
    end;
  end;

  -- Read the context store, tracker row and link. A link that the join
  -- writes in this cycle reaches the read as the pending word. In release
  -- 2.5 the entry lands in the same cycle, and the arrivals of the cycle
  -- merge into it as into the held entries.
  undefine assembling;
  assembling.valid := false;
  if picked.valid then
    target := picked.queue;
    burst := picked.entry.context;
    assert queues[target].listed & queues[target].list_head = burst
           "loader reads a burst that is not the list head";
    if LOADER_2_5 then
      -- land the entry in the first entry free after the pop
      assert queues[target].held < REGISTER_ENTRIES "load lands with no free entry";
      queues[target].entries[queues[target].held].context := burst;
      queues[target].entries[queues[target].held].arrived := bursts[burst].arrived;
      queues[target].held := queues[target].held + 1;
    else
      assembling.valid := true;
      assembling.queue := target;
      assembling.entry.context := burst;
      assembling.entry.arrived := bursts[burst].arrived;
    end;
    if burst != read_tail then
      queues[target].list_head := links[burst];
    elsif linking & joining.queue = target then
      queues[target].list_head := joining.context;
    else
      queues[target].listed := false;
      undefine queues[target].list_head;
      undefine queues[target].list_tail;
    end;
    undefine links[burst];
  end;
  undefine joining;
  joining.valid := false;

  -- register the list head of the picked queue
  undefine picked;
  picked.valid := false;
  if picking then
    picked.valid := true;
    picked.queue := pick_queue;
    picked.entry.context := pick_context;
    last_pick := pick_queue;
  end;

  -- Ingress

  -- set arrivals from upper halves in their hand-off cycle, in the tracker
  -- row and in every copy
  for c : Channel do
    if handoff[c].first & handoff[c].tag.half = 1 then
      assert bursts[handoff[c].tag.context].held "arrival for a context that is free";
      bursts[handoff[c].tag.context].arrived[handoff[c].tag.chunk] := true;
      merge_arrival(handoff[c].tag.context, handoff[c].tag.chunk);
    end;
    bypass_match[c] := new_match[c];
  end;

  if dfi_edge_next then
    -- write the slices from the capture registers
    for c : Channel do
      if capture[c].valid then
        write_slice(c);
      end;
      handoff[c].first := false;
      undefine capture[c];
      capture[c].valid := false;
    end;

    -- capture the returns, upper halves first
    for ctx : Context do
      for k : Chunk do
        if reads[ctx][k] = READ_UPPER_DUE then
          capture_half(bursts[ctx].desc.map[k], ctx, k, 1);
          reads[ctx][k] := READ_IDLE;
        end;
      end;
    end;
    for i : StartIndex do
      if starts[i].on then
        start_chunk(starts[i].context, starts[i].chunk);
      end;
    end;
  else
    -- load the hand-off registers at the mid edge
    for c : Channel do
      handoff[c].tag := capture[c];
      handoff[c].first := capture[c].valid;
    end;
  end;
  dfi_edge_next := !dfi_edge_next;

  -- Descriptor ingest

  if allocating then
    for ctx : Context do
      if allocating & !bursts[ctx].held then
        allocate(ctx);
        allocating := false;
      end;
    end;
  end;

  -- Credit return and release at the R handshake

  if accepted.valid then
    credits := credits + 1;
    if FREE_AT_ACCEPT then
      release_after_beat(accepted.context, accepted.beat);
      assert bursts[accepted.context].held | !context_referenced(accepted.context)
             "context freed while a return for it is in flight";
    end;
  end;
  if !FREE_AT_ACCEPT & granted then
    assert bursts[grant_ctx].held | !context_referenced(grant_ctx)
           "context freed while a return for it is in flight";
  end;
end;

function can_start(ctx : Context; k : Chunk) : boolean;
begin
  return dfi_edge_next & reads[ctx][k] = READ_HELD
         & forall other : Context do
             forall j : Chunk do
               reads[other][j] != READ_UPPER_DUE
               | bursts[other].desc.map[j] != bursts[ctx].desc.map[k]
             end
           end;
end;

procedure edge_without_starts(rready : boolean);
var
  starts : ChunkStarts;
begin
  undefine starts;
  for i : StartIndex do
    starts[i].on := false;
  end;
  clock_edge(rready, starts);
end;

procedure add_start(var starts : ChunkStarts; i : StartIndex; ctx : Context; k : Chunk);
begin
  starts[i].on := true;
  starts[i].context := ctx;
  starts[i].chunk := k;
end;

-- axi_rready only matters while a beat is offered.
ruleset rready : boolean do
  rule "aclk edge"
    rready | output_count > 0
  ==>
  begin
    edge_without_starts(rready);
  end;
end;

-- desc_valid is taken at an edge where no chunk starts. A descriptor offered
-- at the same edge as a chunk start is covered one edge earlier or later.
ruleset rready : boolean; q : Queue; beats : BeatCount; first : Channel; second : Channel do
  rule "aclk edge, descriptor offered"
    (rready | output_count > 0) & !input_full
    & (chunk_count(beats) = 2 | first = second)
  ==>
  begin
    edge_without_starts(rready);

    -- load the input register, allocation looks at it from the next cycle
    input_full := true;
    input.queue := q;
    input.beats := beats;
    input.map[0] := first;
    if chunk_count(beats) = 2 then
      input.map[1] := second;
    else
      undefine input.map[1];
    end;
  end;
end;

ruleset rready : boolean; ctx : Context; k : Chunk do
  rule "aclk edge, one chunk starts"
    (rready | output_count > 0) & can_start(ctx, k)
  ==>
  var
    starts : ChunkStarts;
  begin
    undefine starts;
    add_start(starts, 0, ctx, k);
    starts[1].on := false;
    clock_edge(rready, starts);
  end;
end;

ruleset rready : boolean; ctx : Context; k : Chunk; other : Context; j : Chunk do
  rule "aclk edge, two chunks start"
    (rready | output_count > 0) & can_start(ctx, k) & can_start(other, j)
    & bursts[ctx].desc.map[k] != bursts[other].desc.map[j]
    & (k < j | k = j & ctx != other)
  ==>
  var
    starts : ChunkStarts;
  begin
    add_start(starts, 0, ctx, k);
    add_start(starts, 1, other, j);
    clock_edge(rready, starts);
  end;
end;

-- Properties

function in_flight() : 0..CREDITS;
var
  count : 0..CREDITS;
begin
  count := output_count;
  for i : Stage do
    if bypass_delay[i].valid then
      count := count + 1;
    end;
    for c : Channel do
      if slice_stage[c][i].valid then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "credits match the beats in flight"
  credits + in_flight() = CREDITS;

invariant "held slots lie between head and tail"
  forall c : Channel do
    forall s : Slot do
      rings[c].slots[s].held ->
        (s + RING_SLOTS - rings[c].head) % RING_SLOTS < rings[c].used
    end
  end;

-- Entries, the load being assembled, the list and the joining burst, in
-- that order, must be the bursts of the queue whose last beat is not granted.
function in_allocation_order(q : Queue) : boolean;
var
  order : array [Position] of Context;
  count : Depth;
  skipped : Depth;
  burst : Context;
  walking : boolean;
begin
  -- collect the queue
  count := 0;
  for i : EntryIndex do
    if i < queues[q].held then
      order[count] := queues[q].entries[i].context;
      count := count + 1;
    end;
  end;
  if assembling.valid & assembling.queue = q then
    if count = CONTEXT_COUNT then
      return false;
    end;
    order[count] := assembling.entry.context;
    count := count + 1;
  end;
  if queues[q].listed then
    burst := queues[q].list_head;
    walking := true;
    for i : Position do
      if walking then
        if count = CONTEXT_COUNT then
          return false;
        end;
        order[count] := burst;
        count := count + 1;
        if burst = queues[q].list_tail then
          walking := false;
        elsif isundefined(links[burst]) then
          return false;
        else
          burst := links[burst];
        end;
      end;
    end;
    if walking then
      return false;
    end;
  end;
  if joining.valid & joining.queue = q then
    if count = CONTEXT_COUNT then
      return false;
    end;
    order[count] := joining.context;
    count := count + 1;
  end;

  -- compare with the reference, past the bursts whose last beat is granted
  skipped := finished_bursts(q);
  if count + skipped != expected[q].depth then
    return false;
  end;
  for i : Position do
    if i < count & order[i] != expected[q].entries[skipped + i].context then
      return false;
    end;
  end;
  return true;
end;

invariant "order queue differs from the allocation order"
  forall q : Queue do in_allocation_order(q) end;

-- In release 2.5 a pick beside a read takes the link, which is the list head
-- once that read ends.
invariant "picked burst is not the list head"
  picked.valid -> queues[picked.queue].listed
                  & queues[picked.queue].list_head = picked.entry.context;

function copy_complete(entry : Entry) : boolean;
begin
  return forall k : Chunk do
           k < chunk_count(bursts[entry.context].desc.beats)
           -> entry.arrived[k] = bursts[entry.context].arrived[k]
         end;
end;

invariant "arrival missing from an entry or load"
  forall q : Queue do
    forall i : EntryIndex do
      i < queues[q].held -> copy_complete(queues[q].entries[i])
    end
  end
  & (assembling.valid -> copy_complete(assembling.entry));

-- In a state that is not idle one of these steps is always taken at the next
-- edges with axi_rready high and the controllers returning. Each of them
-- moves a descriptor, a load, a half or a beat forward and none moves back,
-- so every burst drains once no more descriptors are offered.
function step_available() : boolean;
begin
  return output_count > 0 | in_flight() > 0 | can_allocate()
         | (exists c : Channel do capture[c].valid | handoff[c].first end)
         | (exists ctx : Context do
              exists k : Chunk do reads[ctx][k] != READ_IDLE end
            end)
         | joining.valid | picked.valid | assembling.valid
         | (exists q : Queue do
              (credits > 0 & eligible(q))
              | queues[q].listed & queues[q].held + loads_in_flight(q) < REGISTER_ENTRIES
            end);
end;

invariant "a step is available unless idle"
  step_available()
  | !input_full & forall ctx : Context do !bursts[ctx].held end;
