-- Lookup pipeline of one pipe, cycle by cycle

const
  BANK_COUNT : 2;
  KEY_COUNT : 2;
  QUEUE_DEPTH : 1;
  FIFO_DEPTH : 2;
  UPDATE_LIMIT : 1;

  -- Set to inject a known fault: 1 drops the same-cycle forwarding in the bank wrapper,
  -- 2 lets the wrapper pass the way that a colliding fill leaves out, as the macro gave it,
  -- 3 recomputes the miss request every cycle instead of holding it until accepted,
  -- 4 lets the top deliver a message while the sweep owns the write port.
  INJECTED_FAULT : 0;

type
  Bank : 0 .. BANK_COUNT - 1;
  Key : 0 .. KEY_COUNT - 1;
  Way : 0 .. 1;
  Entry : 0 .. QUEUE_DEPTH - 1;
  Version : 0 .. UPDATE_LIMIT;
  Slot : 0 .. FIFO_DEPTH - 1;
  Fullness : 0 .. FIFO_DEPTH;

  -- KEY_COUNT stands for a bank that does not read
  Choice : 0 .. KEY_COUNT;

  -- 0 and 1 are the ways, 2 is a miss
  Lookup : 0 .. 2;

  -- 0 idles, 1 grants the miss request, 2 and up update key (operation - 2)
  Operation : 0 .. KEY_COUNT + 1;

  Line : record
    valid : boolean;
    key : Key;
    version : Version;
  end;

  Word : array [Way] of Line;

  WriteKind : enum { NO_WRITE, FILL_WRITE, INVALIDATE_WRITE };

  Write : record
    kind : WriteKind;
    way : Way;
    key : Key;
    version : Version;
  end;

  -- SRAM input register and the wrapper's forward registers
  ReadStage : record
    read : boolean;
    key : Key;
    macro : Word;
    forward : Write;
    expected : Word;
  end;

  -- registered read data; hidden is the way that a colliding fill left out (2: none)
  DataStage : record
    read : boolean;
    key : Key;
    word : Word;
    expected : Word;
    hidden : Lookup;
  end;

  -- miss request registered at P6 for the queue's match
  RequestStage : record
    miss : boolean;
    key : Key;
    victim : Way;
  end;

  -- READ means the store has read the entry and its fill is on the way
  EntryState : enum { FREE, WAITING, READ };

  QueueEntry : record
    state : EntryState;
    key : Key;
    victim : Way;
  end;

  MessageKind : enum { FILL, INVALIDATE };

  Message : record
    kind : MessageKind;
    entry : Entry;
    key : Key;
    version : Version;
  end;

var
  sweeping : boolean;
  memory : Word;
  p4 : array [Bank] of ReadStage;
  p5 : array [Bank] of DataStage;
  p6 : array [Bank] of RequestStage;
  queue : array [Entry] of QueueEntry;
  request_valid : boolean;
  request_entry : Entry;
  store_version : array [Key] of Version;
  fifo : array [Slot] of Message;
  fifo_count : Fullness;
  fill_valid : boolean;
  fill : Message;
  staged_valid : boolean;
  staged : Message;
  staged_way : Way;
  floor : array [Key] of Version;

-- Apply a masked write to a word
function apply(word : Word; write : Write) : Word;
var result : Word;
begin
  result := word;
  if write.kind = FILL_WRITE then
    result[write.way].valid := true;
    result[write.way].key := write.key;
    result[write.way].version := write.version;
  elsif write.kind = INVALIDATE_WRITE then
    for way : Way do
      result[way].valid := false;
      undefine result[way].key;
      undefine result[way].version;
    end;
  end;
  return result;
end;

-- Hide the way that a colliding fill leaves out, since the macro's word is unknown there
function conceal(word : Word; write : Write) : Word;
var result : Word;
begin
  result := word;
  if write.kind = FILL_WRITE & INJECTED_FAULT != 2 then
    result[1 - write.way].valid := false;
    undefine result[1 - write.way].key;
    undefine result[1 - write.way].version;
  end;
  return result;
end;

-- Compare tags, way 0 first
function compare(word : Word; key : Key) : Lookup;
begin
  for way : Way do
    if word[way].valid then
      if word[way].key = key then
        return way;
      end;
    end;
  end;
  return 2;
end;

-- Choose the victim way from the word as read
function victim(word : Word; key : Key) : Way;
begin
  if !word[0].valid then
    return 0;
  end;
  if !word[1].valid then
    return 1;
  end;
  return key % 2;
end;

-- Test the queue for a key
function queued(key : Key) : boolean;
begin
  for entry : Entry do
    if queue[entry].state != FREE then
      if queue[entry].key = key then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Count the fills in flight for one entry
function fills_in_flight(entry : Entry) : 0 .. FIFO_DEPTH + 2;
var count : 0 .. FIFO_DEPTH + 2;
begin
  count := 0;
  if staged_valid then
    if staged.kind = FILL & staged.entry = entry then
      count := count + 1;
    end;
  end;
  if fill_valid then
    if fill.kind = FILL & fill.entry = entry then
      count := count + 1;
    end;
  end;
  for slot : Slot do
    if slot < fifo_count then
      if fifo[slot].kind = FILL & fifo[slot].entry = entry then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Test the top for an invalidation not yet written
function invalidation_pending() : boolean;
begin
  if staged_valid then
    if staged.kind = INVALIDATE then
      return true;
    end;
  end;
  if fill_valid then
    if fill.kind = INVALIDATE then
      return true;
    end;
  end;
  for slot : Slot do
    if slot < fifo_count then
      if fifo[slot].kind = INVALIDATE then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Sum the updates made so far
function update_count() : 0 .. KEY_COUNT * UPDATE_LIMIT;
var count : 0 .. KEY_COUNT * UPDATE_LIMIT;
begin
  count := 0;
  for key : Key do
    count := count + store_version[key];
  end;
  return count;
end;

startstate "reset released"
begin
  -- banks hold unknown words until the sweep clears them
  sweeping := true;
  undefine memory;
  for bank : Bank do
    p4[bank].read := false;
    undefine p4[bank].key;
    undefine p4[bank].macro;
    undefine p4[bank].forward;
    undefine p4[bank].expected;
    p5[bank].read := false;
    undefine p5[bank].key;
    undefine p5[bank].word;
    undefine p5[bank].expected;
    undefine p5[bank].hidden;
    p6[bank].miss := false;
    undefine p6[bank].key;
    undefine p6[bank].victim;
  end;
  for entry : Entry do
    queue[entry].state := FREE;
    undefine queue[entry].key;
    undefine queue[entry].victim;
  end;
  request_valid := false;
  undefine request_entry;
  for key : Key do
    store_version[key] := 0;
    floor[key] := 0;
  end;
  undefine fifo;
  fifo_count := 0;
  fill_valid := false;
  undefine fill;
  staged_valid := false;
  undefine staged;
  undefine staged_way;
end;

-- Clear the set by the sweep
rule "end the sweep"
  sweeping
==>
begin
  if fill_valid | staged_valid then
    error "two writers on the bank write port";
  end;
  for way : Way do
    memory[way].valid := false;
    undefine memory[way].key;
    undefine memory[way].version;
  end;
  sweeping := false;
end;

-- Clock one rising edge
ruleset choice0 : Choice; choice1 : Choice; operation : Operation; deliver : boolean do
  rule "clock edge"
    -- quads are ignored during the sweep
    (sweeping -> (choice0 = KEY_COUNT & choice1 = KEY_COUNT)) &

    -- The banks differ only in the order in which their misses of one edge are queued, so
    -- a single read is placed in bank 0.
    (choice1 < KEY_COUNT -> choice0 < KEY_COUNT) &
    (BANK_COUNT < 2 -> choice1 = KEY_COUNT) &
    (sweeping & INJECTED_FAULT != 4 -> !deliver) &
    (!sweeping | INJECTED_FAULT = 4) &

    -- the top performs one store operation and keeps its queue within bounds
    (operation = 1 -> request_valid) &
    (operation >= 2 -> update_count() < UPDATE_LIMIT) &
    (operation != 0 -> fifo_count - (deliver & fifo_count > 0 ? 1 : 0) < FIFO_DEPTH)
  ==>
  var
    write : Write;
    found : Lookup;
    expected : Lookup;
    taken : boolean;
    taken_key : Key;
    allocations : 0 .. BANK_COUNT;
    dropped : boolean;
    chosen : Entry;
    free : boolean;
    before : array [Entry] of QueueEntry;
    message : Message;
    next_valid : boolean;
    next_entry : Entry;
    choice : Choice;
    key : Key;
  begin
    before := queue;

    -- decode the write register
    undefine write;
    write.kind := NO_WRITE;
    if staged_valid then
      if sweeping then
        error "two writers on the bank write port";
      end;
      if staged.kind = FILL then
        if queue[staged.entry].state != READ then
          error "fill for an entry that the store has not read";
        end;
        if queue[staged.entry].key != staged.key then
          error "fill key differs from its entry";
        end;
        if staged.version < floor[staged.key] then
          error "fill arrives after a later invalidation";
        end;
        write.kind := FILL_WRITE;
        write.way := staged_way;
        write.key := staged.key;
        write.version := staged.version;
        cover "a fill overwrites a valid way" memory[write.way].valid;
        cover "a fill writes a key that the set already holds" compare(memory, staged.key) != 2;
      else
        if staged.version != floor[staged.key] + 1 then
          error "invalidation lost or out of order";
        end;
        write.kind := INVALIDATE_WRITE;
      end;
    end;

    -- match the P6 requests against the queue, and queue at most one new key, lowest bank
    -- first; an entry freed at this edge still holds its key here
    taken := false;
    undefine taken_key;
    allocations := 0;
    dropped := false;
    for bank : Bank do
      if p6[bank].miss then
        cover "a miss meets its key's entry at the edge that frees it"
          staged_valid & staged.kind = FILL & staged.key = p6[bank].key;
        if !queued(p6[bank].key) then
          if taken then
            if taken_key != p6[bank].key then
              dropped := true;
            end;
          else
            free := false;
            for entry : Entry do
              if before[QUEUE_DEPTH - 1 - entry].state = FREE then
                chosen := QUEUE_DEPTH - 1 - entry;
                free := true;
              end;
            end;
            if free then
              cover "a miss is queued for a key that the set now holds"
                compare(memory, p6[bank].key) != 2;
              queue[chosen].state := WAITING;
              queue[chosen].key := p6[bank].key;
              queue[chosen].victim := p6[bank].victim;
              allocations := allocations + 1;
              taken := true;
              taken_key := p6[bank].key;
            end;
          end;
        end;
      end;
    end;
    assert allocations <= 1 "two entries allocated in one cycle";
    -- a single bank never meets this
    cover "a second new key is dropped in one cycle" BANK_COUNT < 2 | dropped;

    -- compare tags at P5 and register the misses at P6
    for bank : Bank do
      p6[bank].miss := false;
      undefine p6[bank].key;
      undefine p6[bank].victim;
      if p5[bank].read then
        found := compare(p5[bank].word, p5[bank].key);
        expected := compare(p5[bank].expected, p5[bank].key);
        if found != expected & expected != p5[bank].hidden then
          error "tag compare differs from the word at the read edge";
        end;
        cover "a colliding fill hides a way that holds the key"
          found != expected;
        if found != 2 then
          if p5[bank].word[found].version != p5[bank].expected[found].version then
            error "hit returns another version than the word at the read edge";
          end;
          cover "a quad hits a version older than a written invalidation"
            p5[bank].word[found].version < floor[p5[bank].key];
          cover "both ways hold the key at tag compare"
            !isundefined(p5[bank].word[0].valid) & !isundefined(p5[bank].word[1].valid) &
            p5[bank].word[0].valid & p5[bank].word[1].valid &
            p5[bank].word[0].key = p5[bank].word[1].key;
        else
          p6[bank].miss := true;
          p6[bank].key := p5[bank].key;
          p6[bank].victim := victim(p5[bank].word, p5[bank].key);
        end;
      end;
    end;

    -- register the read data at P5
    for bank : Bank do
      p5[bank].read := p4[bank].read;
      if p4[bank].read then
        p5[bank].key := p4[bank].key;
        if INJECTED_FAULT = 1 then
          p5[bank].word := p4[bank].macro;
        else
          p5[bank].word := conceal(apply(p4[bank].macro, p4[bank].forward), p4[bank].forward);
        end;
        p5[bank].expected := p4[bank].expected;
        if p4[bank].forward.kind = FILL_WRITE & INJECTED_FAULT != 2 then
          p5[bank].hidden := 1 - p4[bank].forward.way;
        else
          p5[bank].hidden := 2;
        end;
      else
        undefine p5[bank].key;
        undefine p5[bank].word;
        undefine p5[bank].expected;
        undefine p5[bank].hidden;
      end;
    end;

    -- sample the bank reads at P4 beside this edge's write
    for bank : Bank do
      choice := (bank = 0 ? choice0 : choice1);
      if choice < KEY_COUNT then
        p4[bank].read := true;
        p4[bank].key := choice;
        p4[bank].macro := memory;
        -- the macro's word is unknown when a write meets the read; the fault run without
        -- forwarding keeps the old word instead, as the project's SRAM model does
        if write.kind != NO_WRITE & INJECTED_FAULT != 1 then
          undefine p4[bank].macro;
        end;
        p4[bank].forward := write;
        p4[bank].expected := apply(memory, write);
        cover "a read meets a fill of its set" write.kind = FILL_WRITE;
        cover "a read meets an invalidation of its set" write.kind = INVALIDATE_WRITE;
      else
        p4[bank].read := false;
        undefine p4[bank].key;
        undefine p4[bank].macro;
        undefine p4[bank].forward;
        undefine p4[bank].expected;
      end;
    end;

    -- write the banks and free the filled entry
    if write.kind != NO_WRITE then
      memory := apply(memory, write);
    end;
    if staged_valid then
      if staged.kind = FILL then
        queue[staged.entry].state := FREE;
        undefine queue[staged.entry].key;
        undefine queue[staged.entry].victim;
      else
        floor[staged.key] := staged.version;
      end;
    end;

    -- move the fill input register to the write register with the entry's victim way
    staged_valid := fill_valid;
    undefine staged;
    undefine staged_way;
    if fill_valid then
      if sweeping then
        error "two writers on the bank write port";
      end;
      staged := fill;
      if fill.kind = FILL then
        staged_way := before[fill.entry].victim;
      end;
    end;

    -- deliver the oldest message to the fill input register
    if deliver & fifo_count > 0 then
      fill_valid := true;
      fill := fifo[0];
      for slot : Slot do
        if slot + 1 < fifo_count then
          fifo[slot] := fifo[slot + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    else
      fill_valid := false;
      undefine fill;
    end;

    -- grant the miss request and read the store
    undefine message;
    if operation = 1 then
      queue[request_entry].state := READ;
      before[request_entry].state := READ;
      message.kind := FILL;
      message.entry := request_entry;
      message.key := queue[request_entry].key;
      message.version := store_version[queue[request_entry].key];
      fifo[fifo_count] := message;
      fifo_count := fifo_count + 1;
    end;

    -- update a key and queue its invalidation
    if operation >= 2 then
      key := operation - 2;
      store_version[key] := store_version[key] + 1;
      message.kind := INVALIDATE;
      message.key := key;
      message.version := store_version[key];
      fifo[fifo_count] := message;
      fifo_count := fifo_count + 1;
    end;

    -- load the miss request register from the queue as it stood before this edge
    next_valid := false;
    undefine next_entry;
    for entry : Entry do
      if before[QUEUE_DEPTH - 1 - entry].state = WAITING then
        next_valid := true;
        next_entry := QUEUE_DEPTH - 1 - entry;
      end;
    end;
    if request_valid & operation != 1 & INJECTED_FAULT != 3 then
      next_valid := true;
      next_entry := request_entry;
    end;
    if request_valid & operation != 1 then
      if !next_valid | next_entry != request_entry then
        error "miss request changed before it was accepted";
      end;
    end;
    request_valid := next_valid;
    if next_valid then
      request_entry := next_entry;
    else
      undefine request_entry;
    end;
  end;
end;

-- Check ownership
invariant "every read entry owns exactly one fill in flight"
  forall entry : Entry do
    fills_in_flight(entry) = (queue[entry].state = READ ? 1 : 0)
  endforall;

invariant "a key holds at most one entry"
  forall first : Entry do forall second : Entry do
    (first != second & queue[first].state != FREE & queue[second].state != FREE) ->
      queue[first].key != queue[second].key
  endforall endforall;

invariant "the miss request names a waiting entry"
  request_valid -> queue[request_entry].state = WAITING;

-- Check data
invariant "no way is older than a written invalidation"
  !sweeping ->
    forall way : Way do
      memory[way].valid -> memory[way].version >= floor[memory[way].key]
    endforall;

invariant "every way equals the store once its invalidations are written"
  (!sweeping & !invalidation_pending()) ->
    forall way : Way do
      memory[way].valid -> memory[way].version = store_version[memory[way].key]
    endforall;

-- Reach the collisions
-- A queue as deep as the key count never fills, so only the smaller size can meet this.
cover "a new miss meets a full queue"
  QUEUE_DEPTH >= KEY_COUNT |
  ((forall entry : Entry do queue[entry].state != FREE endforall) &
   exists bank : Bank do
     p6[bank].miss & !queued(p6[bank].key)
   endexists);

-- Check deadlock
liveness "every miss can still be filled"
  forall entry : Entry do
    queue[entry].state = FREE
  endforall;
