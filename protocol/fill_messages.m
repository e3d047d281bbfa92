-- Fill and invalidation messages

const
  PIPE_COUNT : 2;
  KEY_COUNT : 2;
  STORE_WAYS : 4;
  QUEUE_DEPTH : 2;
  CHANNEL_DEPTH : 2;
  UPDATE_LIMIT : 2;

  -- Set to 1 to send an update's invalidation straight to the channels, past a fill
  -- that the store read earlier and still holds in its output stage.
  INJECTED_FAULT : 0;

type
  Pipe : scalarset(PIPE_COUNT);
  Key : 0 .. KEY_COUNT - 1;
  StoreWay : 0 .. STORE_WAYS - 1;
  CacheWay : 0 .. 1;
  Entry : 0 .. QUEUE_DEPTH - 1;
  Slot : 0 .. CHANNEL_DEPTH - 1;
  Fullness : 0 .. CHANNEL_DEPTH;

  -- Updates performed so far. A word is named by the update that wrote it, and word 0
  -- is the answer for an absent region.
  Epoch : 0 .. UPDATE_LIMIT;
  Word : 0 .. UPDATE_LIMIT;

  -- Position in store order of the messages to one pipe. Invalidation n stands at 2n
  -- and a fill read after n updates at 2n + 1.
  Position : 0 .. 2 * UPDATE_LIMIT + 1;

  StoreLine : record
    word : Word;
    key : Key;
  end;

  MessageKind : enum { FILL, INVALIDATE };

  Message : record
    kind : MessageKind;
    entry : Entry;
    key : Key;
    word : Word;
    epoch : Epoch;
  end;

  CacheLine : record
    valid : boolean;
    key : Key;
    word : Word;
    epoch : Epoch;
  end;

  EntryState : enum { FREE, WAITING, REQUESTED };

  QueueEntry : record
    state : EntryState;
    key : Key;
    victim : CacheWay;
  end;

  PipeState : record
    line : array [CacheWay] of CacheLine;
    queue : array [Entry] of QueueEntry;
    channel : array [Slot] of Message;
    count : Fullness;
    invalidated : Epoch;
    arrived : Position;
  end;

var
  store : array [StoreWay] of StoreLine;
  epoch : Epoch;
  stage_full : boolean;
  stage_pipe : Pipe;
  stage : Message;
  pipe : array [Pipe] of PipeState;

-- Look up a key in the store, lowest way first
function lookup(key : Key) : Word;
begin
  for way : StoreWay do
    if store[way].word != 0 then
      if store[way].key = key then
        return store[way].word;
      end;
    end;
  end;
  return 0;
end;

-- Test a pipe's cache set for a key
function cached(p : Pipe; key : Key) : boolean;
begin
  for way : CacheWay do
    if pipe[p].line[way].valid then
      if pipe[p].line[way].key = key then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Test a pipe's miss queue for a key
function queued(p : Pipe; key : Key) : boolean;
begin
  for entry : Entry do
    if pipe[p].queue[entry].state != FREE then
      if pipe[p].queue[entry].key = key then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Choose the victim way from the set as read
function victim(p : Pipe; key : Key) : CacheWay;
begin
  if !pipe[p].line[0].valid then
    return 0;
  end;
  if !pipe[p].line[1].valid then
    return 1;
  end;
  return key % 2;
end;

-- Count the fills in flight for one entry
function fills_in_flight(p : Pipe; entry : Entry) : 0 .. CHANNEL_DEPTH + 1;
var count : 0 .. CHANNEL_DEPTH + 1;
begin
  count := 0;
  if stage_full & stage.kind = FILL then
    if stage_pipe = p & stage.entry = entry then
      count := count + 1;
    end;
  end;
  for slot : Slot do
    if slot < pipe[p].count then
      if pipe[p].channel[slot].kind = FILL & pipe[p].channel[slot].entry = entry then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Append a message to a pipe's channel
procedure send(p : Pipe; message : Message);
begin
  assert pipe[p].count < CHANNEL_DEPTH "channel overflow";
  pipe[p].channel[pipe[p].count] := message;
  pipe[p].count := pipe[p].count + 1;
end;

-- Test every channel for a free slot
function channels_have_room() : boolean;
begin
  for p : Pipe do
    if pipe[p].count = CHANNEL_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- Build an invalidation of the set
function invalidation(number : Epoch) : Message;
var message : Message;
begin
  undefine message;
  message.kind := INVALIDATE;
  message.epoch := number;
  return message;
end;

startstate "after the sweep"
begin
  for way : StoreWay do
    store[way].word := 0;
    undefine store[way].key;
  end;
  epoch := 0;
  stage_full := false;
  undefine stage_pipe;
  undefine stage;
  for p : Pipe do
    for way : CacheWay do
      pipe[p].line[way].valid := false;
      undefine pipe[p].line[way].key;
      undefine pipe[p].line[way].word;
      undefine pipe[p].line[way].epoch;
    end;
    for entry : Entry do
      pipe[p].queue[entry].state := FREE;
      undefine pipe[p].queue[entry].key;
      undefine pipe[p].queue[entry].victim;
    end;
    undefine pipe[p].channel;
    pipe[p].count := 0;
    pipe[p].invalidated := 0;
    pipe[p].arrived := 0;
  end;
end;

-- Queue a miss
ruleset p : Pipe; key : Key do
  rule "queue a miss"
    !cached(p, key) & !queued(p, key) &
    exists entry : Entry do pipe[p].queue[entry].state = FREE endexists
  ==>
  var chosen : Entry;
  begin
    -- take the lowest free entry
    for entry : Entry do
      if pipe[p].queue[QUEUE_DEPTH - 1 - entry].state = FREE then
        chosen := QUEUE_DEPTH - 1 - entry;
      end;
    end;

    pipe[p].queue[chosen].state := WAITING;
    pipe[p].queue[chosen].key := key;
    pipe[p].queue[chosen].victim := victim(p, key);
  end;
end;

-- Grant a pipe and read the store
ruleset p : Pipe do
  rule "read the store for a miss"
    !stage_full &
    exists entry : Entry do pipe[p].queue[entry].state = WAITING endexists
  ==>
  var chosen : Entry;
  begin
    -- request the lowest waiting entry
    for entry : Entry do
      if pipe[p].queue[QUEUE_DEPTH - 1 - entry].state = WAITING then
        chosen := QUEUE_DEPTH - 1 - entry;
      end;
    end;
    pipe[p].queue[chosen].state := REQUESTED;

    -- read all four ways into the output stage
    stage.kind := FILL;
    stage.entry := chosen;
    stage.key := pipe[p].queue[chosen].key;
    stage.word := lookup(pipe[p].queue[chosen].key);
    stage.epoch := epoch;
    stage_pipe := p;
    stage_full := true;
  end;
end;

-- Write or remove one way
ruleset way : StoreWay; key : Key; write : boolean do
  rule "update the store"
    epoch < UPDATE_LIMIT & (write | key = 0) &
    (INJECTED_FAULT = 0 -> !stage_full) &
    (INJECTED_FAULT = 1 -> channels_have_room())
  ==>
  begin
    -- cover a write hidden by a lower way
    cover "a write is hidden by a lower way holding its key"
      write & exists lower : StoreWay do
        lower < way & store[lower].word != 0 & store[lower].key = key
      endexists;

    -- write the way
    if write then
      store[way].word := epoch + 1;
      store[way].key := key;
    else
      store[way].word := 0;
      undefine store[way].key;
    end;
    epoch := epoch + 1;

    -- queue the invalidation behind the stage, or past it when faulty
    if INJECTED_FAULT = 1 then
      for p : Pipe do
        send(p, invalidation(epoch));
      end;
    else
      stage := invalidation(epoch);
      stage_full := true;
      undefine stage_pipe;
    end;
  end;
end;

-- Drive the channels from the output stage
rule "send the staged message"
  stage_full &
  (stage.kind = FILL -> pipe[stage_pipe].count < CHANNEL_DEPTH) &
  (stage.kind = INVALIDATE -> channels_have_room())
==>
begin
  if stage.kind = FILL then
    send(stage_pipe, stage);
  else
    for p : Pipe do
      send(p, stage);
    end;
  end;
  stage_full := false;
  undefine stage;
  undefine stage_pipe;
end;

-- Write the next message
ruleset p : Pipe do
  rule "write the next message"
    pipe[p].count > 0
  ==>
  var message : Message;
  var way : CacheWay;
  begin
    -- pop the channel
    message := pipe[p].channel[0];
    for slot : Slot do
      if slot + 1 < pipe[p].count then
        pipe[p].channel[slot] := pipe[p].channel[slot + 1];
      end;
    end;
    pipe[p].count := pipe[p].count - 1;
    undefine pipe[p].channel[pipe[p].count];

    if message.kind = FILL then
      -- accept only a fill that its entry waits for
      if pipe[p].queue[message.entry].state != REQUESTED then
        error "fill for an entry that is not requested";
      end;
      if pipe[p].queue[message.entry].key != message.key then
        error "fill key differs from its entry";
      end;
      if 2 * message.epoch + 1 < pipe[p].arrived then
        error "fill arrives after a later invalidation";
      end;
      pipe[p].arrived := 2 * message.epoch + 1;

      -- write the victim way and free the entry
      way := pipe[p].queue[message.entry].victim;
      pipe[p].line[way].valid := true;
      pipe[p].line[way].key := message.key;
      pipe[p].line[way].word := message.word;
      pipe[p].line[way].epoch := message.epoch;
      pipe[p].queue[message.entry].state := FREE;
      undefine pipe[p].queue[message.entry].key;
      undefine pipe[p].queue[message.entry].victim;
    else
      -- accept invalidations one by one in update order
      if message.epoch != pipe[p].invalidated + 1 then
        error "invalidation lost or out of order";
      end;
      if 2 * message.epoch < pipe[p].arrived then
        error "invalidation arrives after a fill read later";
      end;
      pipe[p].arrived := 2 * message.epoch;

      -- clear both ways
      for way : CacheWay do
        pipe[p].line[way].valid := false;
        undefine pipe[p].line[way].key;
        undefine pipe[p].line[way].word;
        undefine pipe[p].line[way].epoch;
      end;
      pipe[p].invalidated := message.epoch;
    end;
  end;
end;

-- Check ownership
invariant "every requested entry owns exactly one fill in flight"
  forall p : Pipe do forall entry : Entry do
    fills_in_flight(p, entry) = (pipe[p].queue[entry].state = REQUESTED ? 1 : 0)
  endforall endforall;

invariant "a key holds at most one entry in each pipe"
  forall p : Pipe do forall first : Entry do forall second : Entry do
    (first != second & pipe[p].queue[first].state != FREE & pipe[p].queue[second].state != FREE) ->
      pipe[p].queue[first].key != pipe[p].queue[second].key
  endforall endforall endforall;

-- Check data
invariant "no way is older than a written invalidation"
  forall p : Pipe do forall way : CacheWay do
    pipe[p].line[way].valid -> pipe[p].line[way].epoch >= pipe[p].invalidated
  endforall endforall;

invariant "every way equals the store once its invalidations are written"
  forall p : Pipe do forall way : CacheWay do
    (pipe[p].line[way].valid & pipe[p].invalidated = epoch) ->
      pipe[p].line[way].word = lookup(pipe[p].line[way].key)
  endforall endforall;

-- Check deadlock
liveness "every miss can still be filled"
  forall p : Pipe do forall entry : Entry do
    pipe[p].queue[entry].state = FREE
  endforall endforall;

-- Reach the collisions
cover "an update meets a fill of its own region in the output stage"
  stage_full & stage.kind = INVALIDATE &
  exists p : Pipe do exists slot : Slot do
    slot < pipe[p].count & pipe[p].channel[slot].kind = FILL &
    pipe[p].channel[slot].epoch < epoch & pipe[p].channel[slot].word != lookup(pipe[p].channel[slot].key)
  endexists endexists;

cover "a stale fill lands ahead of its invalidation"
  exists p : Pipe do exists way : CacheWay do
    pipe[p].line[way].valid & pipe[p].invalidated < epoch &
    pipe[p].line[way].word != lookup(pipe[p].line[way].key)
  endexists endexists;

cover "both keys wait in one queue"
  exists p : Pipe do
    pipe[p].queue[0].state != FREE & pipe[p].queue[1].state != FREE
  endexists;

cover "both pipes wait on one key"
  exists p : Pipe do exists q : Pipe do exists key : Key do
    p != q & queued(p, key) & queued(q, key)
  endexists endexists endexists;

cover "a fill overwrites a valid way"
  exists p : Pipe do exists entry : Entry do
    pipe[p].queue[entry].state = REQUESTED &
    pipe[p].line[pipe[p].queue[entry].victim].valid
  endexists endexists;
