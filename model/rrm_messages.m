-- Kranj-RRM message model

const
  CONTEXT_COUNT : 2;
  RING_SLOTS : 2;
  QUEUE_COUNT : 2;
  MAX_BEATS : 3;
  MAX_CHUNKS : 2;
  READ_COUNT : 4;
  RESET_BUDGET : 1;
  INPUT_WEIGHT : MAX_BEATS + 2 * MAX_CHUNKS + 1;
  WORK_LIMIT : 40;

  -- Proposed rule changes. With false the rule is checked as published, and
  -- the run ends with the counterexample that model.mk expects.
  DROP_WHILE_PENDING : true;
  HOLD_ODD_TAIL : true;

type
  Context : scalarset(CONTEXT_COUNT);
  Channel : scalarset(2);
  Queue : scalarset(QUEUE_COUNT);
  Bit : 0..1;
  Half : 0..1;
  Slot : 0..RING_SLOTS-1;
  SlotCount : 0..RING_SLOTS;
  Chunk : 0..MAX_CHUNKS-1;
  ChunkCount : 0..MAX_CHUNKS;
  BeatCount : 1..MAX_BEATS;
  Beat : 0..MAX_BEATS-1;
  SentCount : 0..MAX_BEATS;
  Depth : 0..CONTEXT_COUNT;
  Position : 0..CONTEXT_COUNT-1;
  ReadCount : 0..READ_COUNT;
  Work : 0..WORK_LIMIT;

  Descriptor : record
    queue : Queue;
    beats : BeatCount;
    map : array [Chunk] of Channel;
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
    owner : Context;
    chunk : Chunk;
    word : array [Half] of Word;
  end;

  Ring : record
    tail : Slot;
    head : Slot;
    used : SlotCount;
    slots : array [Slot] of RingSlot;
  end;

  -- context store and tracker row
  Burst : record
    held : boolean;
    desc : Descriptor;
    first_slot : array [Channel] of Slot;
    sent : SentCount;
    captured : array [Chunk] of array [Half] of boolean;
    lost : array [Chunk] of boolean;
    link : Context;
  end;

  OrderQueue : record
    depth : Depth;
    head : Context;
    tail : Context;
  end;

  -- chunk read of a burst that is held, as the splitter tagged it
  ReadState : enum { READ_IDLE, READ_HELD, READ_UPPER_DUE };
  Read : record
    state : ReadState;
    channel : Channel;
    slot : Slot;
    epoch : Bit;
  end;

  -- Reads issued before a reset, counted by epoch tag. Any of them that the
  -- block accepts is an error, so only the count and tag matter.
  OldReads : record
    held : array [Bit] of ReadCount;
    upper_due : boolean;
    upper_epoch : Bit;
  end;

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
  aresetn_asserted : boolean;
  resets_left : 0..RESET_BUDGET;
  epoch : array [Channel] of Bit;
  pending : array [Channel] of boolean;
  input_full : boolean;
  input : Descriptor;
  bursts : array [Context] of Burst;
  rings : array [Channel] of Ring;
  queues : array [Queue] of OrderQueue;
  reads : array [Context] of array [Chunk] of Read;
  old_reads : array [Channel] of OldReads;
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

function beats_accepted(ctx : Context) : SentCount;
begin
  for q : Queue do
    if expected[q].depth > 0 & expected[q].entries[0].context = ctx then
      return expected[q].beat;
    end;
  end;
  return 0;
end;

-- A slot belongs to a burst until every beat of that burst in it is accepted.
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

-- Environment view

function drained(c : Channel) : boolean;
begin
  return old_reads[c].held[0] = 0 & old_reads[c].held[1] = 0
         & !old_reads[c].upper_due
         & forall ctx : Context do
             forall k : Chunk do
               reads[ctx][k].state = READ_IDLE | reads[ctx][k].channel != c
             end
           end;
end;

function upper_half_due(c : Channel) : boolean;
begin
  return old_reads[c].upper_due
         | exists ctx : Context do
             exists k : Chunk do
               reads[ctx][k].state = READ_UPPER_DUE & reads[ctx][k].channel = c
             end
           end;
end;

function recovering() : boolean;
begin
  return aresetn_asserted | exists c : Channel do pending[c] end;
end;

function lost_chunk_held() : boolean;
begin
  return exists ctx : Context do
           bursts[ctx].held & exists k : Chunk do bursts[ctx].lost[k] end
         end;
end;

-- A reset starts a sequence from traffic, and the resets after it in the
-- budget fall before the epoch changes have completed.
function reset_allowed() : boolean;
begin
  return resets_left > 0 & (resets_left = RESET_BUDGET | recovering());
end;

-- Block bookkeeping

procedure clear_slot(c : Channel; s : Slot);
begin
  undefine rings[c].slots[s];
  rings[c].slots[s].held := false;
  for h : Half do
    rings[c].slots[s].word[h].written := false;
  end;
end;

procedure clear_burst(ctx : Context);
begin
  undefine bursts[ctx];
  bursts[ctx].held := false;
end;

procedure clear_read(ctx : Context; k : Chunk);
begin
  undefine reads[ctx][k];
  reads[ctx][k].state := READ_IDLE;
end;

procedure advance_head(c : Channel);
begin
  while rings[c].used > 0 & !rings[c].slots[rings[c].head].held do
    rings[c].head := (rings[c].head + 1) % RING_SLOTS;
    rings[c].used := rings[c].used - 1;
  end;
end;

function chunk_finished(ctx : Context; k : Chunk) : boolean;
begin
  if bursts[ctx].sent <= last_beat_of_chunk(bursts[ctx].desc.beats, k) then
    return false;
  end;
  return !HOLD_ODD_TAIL | bursts[ctx].captured[k][1] | bursts[ctx].lost[k];
end;

-- Free the slots whose beats have all left, and the context once all have.
procedure retire(ctx : Context);
var
  c : Channel;
  s : Slot;
  done : boolean;
begin
  done := true;
  for k : Chunk do
    if k < chunk_count(bursts[ctx].desc.beats) then
      if chunk_finished(ctx, k) then
        c := bursts[ctx].desc.map[k];
        s := slot_of(ctx, k);
        if rings[c].slots[s].held & rings[c].slots[s].owner = ctx
           & rings[c].slots[s].chunk = k then
          clear_slot(c, s);
        end;
      else
        done := false;
      end;
    end;
  end;
  for c2 : Channel do
    advance_head(c2);
  end;
  if done then
    clear_burst(ctx);
  end;
end;

-- Allocation

function can_allocate() : boolean;
begin
  return input_full & !aresetn_asserted
         & (exists ctx : Context do !bursts[ctx].held end)
         & forall c : Channel do
             !pending[c] & rings[c].used + chunks_on_channel(input, c) <= RING_SLOTS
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
  bursts[ctx].sent := 0;
  for k : Chunk do
    bursts[ctx].lost[k] := false;
    for h : Half do
      bursts[ctx].captured[k][h] := false;
    end;
  end;

  -- claim ring slots
  for k : Chunk do
    if k < chunk_count(input.beats) then
      c := input.map[k];
      s := slot_of(ctx, k);
      assert !rings[c].slots[s].held "slot given to two live bursts";
      assert !slot_busy_on_r(c, s) "slot given while a live burst holds it";
      rings[c].slots[s].held := true;
      rings[c].slots[s].owner := ctx;
      rings[c].slots[s].chunk := k;
    end;
  end;
  for c2 : Channel do
    rings[c2].tail := (rings[c2].tail + chunks_on_channel(input, c2)) % RING_SLOTS;
    rings[c2].used := rings[c2].used + chunks_on_channel(input, c2);
  end;

  -- append to the order queue
  q := input.queue;
  if queues[q].depth = 0 then
    queues[q].head := ctx;
  else
    bursts[queues[q].tail].link := ctx;
  end;
  queues[q].tail := ctx;
  queues[q].depth := queues[q].depth + 1;

  -- hand the chunk reads to the splitter
  for k : Chunk do
    if k < chunk_count(input.beats) then
      assert reads[ctx][k].state = READ_IDLE "read tag reused while the old read is held";
      c := input.map[k];
      reads[ctx][k].state := READ_HELD;
      reads[ctx][k].channel := c;
      reads[ctx][k].slot := slot_of(ctx, k);
      reads[ctx][k].epoch := epoch[c];
    end;
  end;

  -- record the allocation for the reference
  expected[q].entries[expected[q].depth].context := ctx;
  expected[q].entries[expected[q].depth].beats := input.beats;
  expected[q].depth := expected[q].depth + 1;

  input_full := false;
  undefine input;
end;

-- Allocation is made as soon as it is possible. Its conditions only change
-- at the events that call this, so a later allocation is covered too.
procedure try_allocate();
var
  done : boolean;
begin
  done := false;
  if can_allocate() then
    for ctx : Context do
      if !done & !bursts[ctx].held then
        allocate(ctx);
        done := true;
      end;
    end;
  end;
end;

-- Close a reset sequence once the epoch changes have completed. Further
-- resets wait until the bursts that lost chunks have drained.
procedure settle();
begin
  try_allocate();
  if resets_left < RESET_BUDGET & !recovering() then
    if lost_chunk_held() then
      resets_left := 0;
    else
      resets_left := RESET_BUDGET;
    end;
  end;
end;

-- Drain steps

-- Every step below except the resets and new descriptors is a drain step.
-- Each one lowers this measure, and one is enabled in every state that is
-- not idle. Together they show that every burst drains once the environment
-- stops offering descriptors.
function work() : Work;
var
  total : Work;
begin
  total := 0;
  if input_full then
    total := total + INPUT_WEIGHT;
  end;
  if aresetn_asserted then
    total := total + 1;
  end;
  for c : Channel do
    if pending[c] then
      total := total + 1;
    end;
    total := total + old_reads[c].held[0] + old_reads[c].held[1];
    if old_reads[c].upper_due then
      total := total + 1;
    end;
  end;
  for ctx : Context do
    if bursts[ctx].held then
      total := total + bursts[ctx].desc.beats - bursts[ctx].sent;
    end;
    for k : Chunk do
      if reads[ctx][k].state = READ_HELD then
        total := total + 2;
      elsif reads[ctx][k].state = READ_UPPER_DUE then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function idle() : boolean;
begin
  return !input_full & !recovering()
         & (forall c : Channel do drained(c) end)
         & forall ctx : Context do !bursts[ctx].held end;
end;

function can_send(q : Queue) : boolean;
var
  ctx : Context;
  k : Chunk;
begin
  if aresetn_asserted | queues[q].depth = 0 then
    return false;
  end;
  ctx := queues[q].head;
  k := bursts[ctx].sent / 2;
  return bursts[ctx].lost[k] | bursts[ctx].captured[k][bursts[ctx].sent % 2];
end;

function can_return_lower(ctx : Context; k : Chunk) : boolean;
begin
  return reads[ctx][k].state = READ_HELD & !upper_half_due(reads[ctx][k].channel);
end;

function can_return_old(c : Channel; tag_epoch : Bit) : boolean;
begin
  return old_reads[c].held[tag_epoch] > 0 & !upper_half_due(c);
end;

function can_complete_epoch(c : Channel) : boolean;
begin
  return pending[c] & !aresetn_asserted & drained(c);
end;

function drain_step_enabled() : boolean;
begin
  return aresetn_asserted
         | (exists q : Queue do can_send(q) end)
         | (exists ctx : Context do
              exists k : Chunk do
                can_return_lower(ctx, k) | reads[ctx][k].state = READ_UPPER_DUE
              end
            end)
         | (exists c : Channel do
              old_reads[c].held[0] > 0 | old_reads[c].held[1] > 0
              | old_reads[c].upper_due | can_complete_epoch(c)
            end);
end;

procedure finish_drain_step(before : Work);
begin
  settle();
  assert work() < before "drain step left the work as it was";
end;

-- Return port

function dropped(c : Channel; tag_epoch : Bit) : boolean;
begin
  return tag_epoch != epoch[c] | (DROP_WHILE_PENDING & pending[c]);
end;

procedure accept_return(ctx : Context; k : Chunk; h : Half);
var
  tag : Read;
  c : Channel;
begin
  tag := reads[ctx][k];
  c := tag.channel;
  if dropped(c, tag.epoch) then
    return;
  end;

  -- check the tag against the tracker
  assert bursts[ctx].held
         & k < chunk_count(bursts[ctx].desc.beats)
         & bursts[ctx].desc.map[k] = c
         & slot_of(ctx, k) = tag.slot
         & !bursts[ctx].captured[k][h]
         & !bursts[ctx].lost[k]
         "return accepted for no live chunk";

  -- write the slice and the tracker
  rings[c].slots[tag.slot].word[h].written := true;
  rings[c].slots[tag.slot].word[h].context := ctx;
  rings[c].slots[tag.slot].word[h].chunk := k;
  rings[c].slots[tag.slot].word[h].half := h;
  bursts[ctx].captured[k][h] := true;
  if h = 1 then
    retire(ctx);
  end;
end;

-- R channel reference

procedure check_beat(q : Queue; word : Word; slverr : boolean; last : boolean);
var
  beat : Beat;
  wanted : ExpectedBurst;
begin
  assert expected[q].depth > 0 "R beat with no burst allocated in its queue";
  wanted := expected[q].entries[0];
  beat := expected[q].beat;
  assert last = (beat = wanted.beats - 1) "RLAST on the wrong beat";

  -- compare data unless a channel reset marked the chunk
  if !slverr then
    assert word.written "beat read from a slot that was never written";
    assert word.context = wanted.context & word.chunk = beat / 2
           & word.half = beat % 2
           "beat carries the data of another burst, chunk or half";
  end;

  -- advance the queue
  if last then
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

-- Power-on

startstate "power on"
begin
  aresetn_asserted := true;
  resets_left := RESET_BUDGET;
  for c : Channel do
    epoch[c] := 0;
    pending[c] := true;
    rings[c].tail := 0;
    rings[c].head := 0;
    rings[c].used := 0;
    for s : Slot do
      clear_slot(c, s);
    end;
    old_reads[c].held[0] := 0;
    old_reads[c].held[1] := 0;
    old_reads[c].upper_due := false;
    undefine old_reads[c].upper_epoch;
  end;
  input_full := false;
  undefine input;
  for ctx : Context do
    clear_burst(ctx);
    for k : Chunk do
      clear_read(ctx, k);
    end;
  end;
  for q : Queue do
    queues[q].depth := 0;
    undefine queues[q].head;
    undefine queues[q].tail;
    expected[q].depth := 0;
    undefine expected[q].entries;
    expected[q].beat := 0;
  end;
end;

-- Descriptor port

-- The splitter offers nothing while a reset sequence is open. A burst that
-- lost chunks drains like one whose chunks have arrived, so traffic around it
-- adds nothing new.
ruleset q : Queue; beats : BeatCount; first : Channel; second : Channel do
  rule "splitter offers descriptor"
    !input_full & !recovering() & !lost_chunk_held()
    & (chunk_count(beats) = 2 | first = second)
  ==>
  begin
    input_full := true;
    input.queue := q;
    input.beats := beats;
    input.map[0] := first;
    if chunk_count(beats) = 2 then
      input.map[1] := second;
    else
      undefine input.map[1];
    end;
    settle();
  end;
end;

-- Channel returns

ruleset ctx : Context; k : Chunk do
  rule "controller returns lower half"
    can_return_lower(ctx, k)
  ==>
  var
    before : Work;
  begin
    before := work();
    accept_return(ctx, k, 0);
    reads[ctx][k].state := READ_UPPER_DUE;
    finish_drain_step(before);
  end;

  rule "controller returns upper half"
    reads[ctx][k].state = READ_UPPER_DUE
  ==>
  var
    before : Work;
  begin
    before := work();
    accept_return(ctx, k, 1);
    clear_read(ctx, k);
    finish_drain_step(before);
  end;
end;

-- Reads from before a reset are returned whole, because the block must drop
-- both halves.
ruleset c : Channel; tag_epoch : Bit do
  rule "controller returns read from before a reset"
    can_return_old(c, tag_epoch)
  ==>
  var
    before : Work;
  begin
    before := work();
    assert dropped(c, tag_epoch) "return from before a reset accepted";
    old_reads[c].held[tag_epoch] := old_reads[c].held[tag_epoch] - 1;
    finish_drain_step(before);
  end;

  -- The splitter may still hold such a read, or it was lost with the
  -- controller. Both end here for the block.
  rule "read from before a reset is lost"
    old_reads[c].held[tag_epoch] > 0
  ==>
  var
    before : Work;
  begin
    before := work();
    old_reads[c].held[tag_epoch] := old_reads[c].held[tag_epoch] - 1;
    finish_drain_step(before);
  end;
end;

ruleset c : Channel do
  rule "controller returns upper half from before a reset"
    old_reads[c].upper_due
  ==>
  var
    before : Work;
  begin
    before := work();
    assert dropped(c, old_reads[c].upper_epoch) "return from before a reset accepted";
    old_reads[c].upper_due := false;
    undefine old_reads[c].upper_epoch;
    finish_drain_step(before);
  end;
end;

-- R channel

ruleset q : Queue do
  rule "R beat accepted"
    can_send(q)
  ==>
  var
    before : Work;
    ctx : Context;
    beat : Beat;
    k : Chunk;
    word : Word;
    marked : boolean;
    last : boolean;
  begin
    before := work();
    ctx := queues[q].head;
    beat := bursts[ctx].sent;
    k := beat / 2;
    marked := bursts[ctx].lost[k];
    last := beat = bursts[ctx].desc.beats - 1;

    -- read the slice word, or send SLVERR
    if marked then
      undefine word;
    else
      word := rings[bursts[ctx].desc.map[k]].slots[slot_of(ctx, k)].word[beat % 2];
    end;
    check_beat(q, word, marked, last);

    -- advance the head, pop after the last beat
    bursts[ctx].sent := beat + 1;
    if last then
      queues[q].depth := queues[q].depth - 1;
      if queues[q].depth = 0 then
        undefine queues[q].head;
        undefine queues[q].tail;
      else
        queues[q].head := bursts[ctx].link;
      end;
      undefine bursts[ctx].link;
    end;
    retire(ctx);
    finish_drain_step(before);
  end;
end;

-- Resets

procedure retag_as_old(ctx : Context; k : Chunk);
var
  c : Channel;
  tag_epoch : Bit;
begin
  if reads[ctx][k].state != READ_IDLE then
    c := reads[ctx][k].channel;
    tag_epoch := reads[ctx][k].epoch;
    if reads[ctx][k].state = READ_HELD then
      old_reads[c].held[tag_epoch] := old_reads[c].held[tag_epoch] + 1;
    else
      old_reads[c].upper_due := true;
      old_reads[c].upper_epoch := tag_epoch;
    end;
    clear_read(ctx, k);
  end;
end;

rule "aresetn asserted"
  !aresetn_asserted & reset_allowed()
==>
begin
  aresetn_asserted := true;
  resets_left := resets_left - 1;
  for c : Channel do
    pending[c] := true;
  end;

  -- discard every burst, the controllers keep their reads
  for ctx : Context do
    clear_burst(ctx);
    for k : Chunk do
      retag_as_old(ctx, k);
    end;
  end;
  for c : Channel do
    rings[c].tail := 0;
    rings[c].head := 0;
    rings[c].used := 0;
    for s : Slot do
      clear_slot(c, s);
    end;
  end;
  for q : Queue do
    queues[q].depth := 0;
    undefine queues[q].head;
    undefine queues[q].tail;
    expected[q].depth := 0;
    undefine expected[q].entries;
    expected[q].beat := 0;
  end;
  input_full := false;
  undefine input;
  settle();
end;

rule "aresetn released"
  aresetn_asserted
==>
var
  before : Work;
begin
  before := work();
  aresetn_asserted := false;
  for c : Channel do
    epoch[c] := 1 - epoch[c];
  end;
  finish_drain_step(before);
end;

-- A dfi reset is taken as a pulse. Channel c returns nothing while it is
-- asserted, so every step inside it can also be taken after the release.
ruleset c : Channel do
  rule "dfi reset pulse"
    reset_allowed()
  ==>
  begin
    resets_left := resets_left - 1;
    pending[c] := true;

    -- apply the epoch rules of assertion and release
    if aresetn_asserted then
      epoch[c] := 0;
    else
      epoch[c] := 1 - epoch[c];
    end;

    -- reset the controller, the splitter keeps what it has not issued
    old_reads[c].upper_due := false;
    undefine old_reads[c].upper_epoch;
    for ctx : Context do
      for k : Chunk do
        if reads[ctx][k].state = READ_UPPER_DUE & reads[ctx][k].channel = c then
          clear_read(ctx, k);
        elsif reads[ctx][k].state = READ_HELD & reads[ctx][k].channel = c then
          retag_as_old(ctx, k);
        end;
      end;
    end;

    -- mark every chunk on c whose upper half is missing
    for ctx : Context do
      if bursts[ctx].held then
        for k : Chunk do
          if k < chunk_count(bursts[ctx].desc.beats) & bursts[ctx].desc.map[k] = c
             & !bursts[ctx].captured[k][1] then
            bursts[ctx].lost[k] := true;
          end;
        end;
        retire(ctx);
      end;
    end;
    settle();
  end;

  -- The epoch bit goes back to its power-on value here. No read is held on
  -- the channel, and of the two values this one is the worse for a later
  -- reset that overlaps aresetn.
  rule "epoch change completes"
    can_complete_epoch(c)
  ==>
  var
    before : Work;
  begin
    before := work();
    pending[c] := false;
    epoch[c] := 1;
    finish_drain_step(before);
  end;
end;

-- Properties

invariant "held slots lie between head and tail"
  forall c : Channel do
    forall s : Slot do
      rings[c].slots[s].held ->
        (s + RING_SLOTS - rings[c].head) % RING_SLOTS < rings[c].used
    end
  end;

invariant "queue depth matches the reference"
  forall q : Queue do
    queues[q].depth = expected[q].depth
  end;

invariant "a drain step is enabled unless idle"
  drain_step_enabled() | idle();
