-- Receive allocator pipeline, one rule firing per host_clk cycle

const
  QUEUES: 3;
  ENGINES: 2;
  BLOCKS: 2;
  BUFFERS: 2;
  RING: 2;
  WRITE_BACK: 4;

  -- Rules that the specification leaves open. Setting one to false brings
  -- back the counterexample that made it necessary.
  ADVANCE_BYPASS: true;
  BIND_IN_CYCLE_3: true;
  HEAD_READ_ON_BIND: true;
  CANCEL_READ_ON_LOAD: true;
  COUNTER_BYPASS_BY_WORD: true;

  -- false leaves only the head read at a bind, to show what the read-ahead
  -- is for
  READ_AHEAD: true;

  -- Driver. With PROMPT_DRIVER every block is posted at reset and goes back
  -- to its ring in the cycle that writes its last buffer, without a free
  -- doorbell or the counter. Otherwise posts and frees of one buffer or a
  -- whole block come at any time.
  PROMPT_DRIVER: true;

  -- true keeps a second packet of a queue out while one is in cycles 1 to 3
  SPACED_PACKETS: false;

  -- rx_ready stays low for at most this many cycles in a row
  RX_READY_LOW_MAX: 1;

  -- Every cover must be hit. A case that a configuration cannot reach
  -- counts as hit there, and so does every case while COVERS is false.
  COVERS: true;
  EVICTIONS_EXPECTED: COVERS & QUEUES > ENGINES;
  FREES_EXPECTED: COVERS & !PROMPT_DRIVER;

type
  Queue: scalarset(QUEUES);
  Block: scalarset(BLOCKS);
  Index: 0..BUFFERS-1;
  Count: 0..BUFFERS;
  Slot: 0..RING-1;
  Fill: 0..RING;
  EngineId: scalarset(ENGINES);
  EntryId: 0..WRITE_BACK-1;
  EntryRef: 0..WRITE_BACK;

  -- an undefined block means the buffer is not known
  Buffer: record
    block: Block;
    index: Index;
  end;

  Context: record
    current: Buffer;
    next: Buffer;
  end;

  Engine: record
    queue: Queue;
    context: Context;
    ahead: array [0..1] of Block;
    ahead_count: 0..2;
    reading: boolean;
    cancel: boolean;
  end;

  Entry: record
    queue: Queue;
    context: Context;
    written: 0..1;
  end;

  Source: enum {FromEngine, FromEntry, FromTable};

  Stage: record
    queue: Queue;
    source: Source;
    engine: EngineId;
    context: Context;
    head: Block;
  end;

  RingRead: record
    engine: EngineId;
    queue: Queue;
    block: Block;
  end;

  BlockRef: record
    queue: Queue;
    block: Block;
  end;

  CounterWord: array [Block] of Count;

  DoorbellKind: enum {Post, Free};
  Doorbell: record
    kind: DoorbellKind;
    queue: Queue;
    block: Block;
    count: Count;
  end;

  Reclaim: record
    queue: Queue;
    block: Block;
    count: Count;
    word: CounterWord;
    full: boolean;
  end;

  -- Where a buffer stands in its pass. The hardware owns it from Posting
  -- until it is written, the driver while it is Host.
  Owner: enum {Driver, Posting, Ready, Host, Freed};

var
  -- pins
  rx_offer: Queue;
  rx_ready: boolean;
  rx_ready_low: 0..RX_READY_LOW_MAX;
  doorbell_offer: Doorbell;
  doorbell_offer_index: Index;

  -- receive pipeline, cycles 1 to 3
  stage1: Stage;
  stage2: Stage;
  stage3: Stage;

  -- engines and write-back buffer
  engine: array [EngineId] of Engine;
  lru: EngineId;
  entry: array [EntryId] of Entry;
  entry_count: EntryRef;

  -- address table, words q and 64 + q
  table_current: array [Queue] of Buffer;
  table_next: array [Queue] of Buffer;

  -- Rings, with the head kept in slot 0. The head pointer of the RTL is a
  -- rotation of this and changes nothing that the model checks.
  ring_slot: array [Queue] of array [Slot] of Block;
  ring_count: array [Queue] of Fill;
  ring_read: RingRead;
  held_return: BlockRef;

  -- doorbell register and reclaim unit
  doorbell: Doorbell;
  counter: array [Queue] of CounterWord;
  reclaim_read: Reclaim;
  reclaim_write: Reclaim;

  -- checker state
  owner: array [Queue] of array [Block] of array [Index] of Owner;
  last_next: array [Queue] of Buffer;

-- lookups

function bound(q: Queue): boolean;
begin
  return exists e: EngineId do
    !isundefined(engine[e].queue) & engine[e].queue = q
  end;
end;

function engine_of(q: Queue): EngineId;
begin
  for e: EngineId do
    if !isundefined(engine[e].queue) then
      if engine[e].queue = q then
        return e;
      end;
    end;
  end;
  error "queue holds no engine";
end;

function entry_of(q: Queue): EntryRef;
begin
  for w: EntryId do
    if w < entry_count then
      if entry[w].queue = q then
        return w;
      end;
    end;
  end;
  return WRITE_BACK;
end;

function context_of(q: Queue): Context;
var w: EntryRef;
var c: Context;
begin
  w := entry_of(q);
  if bound(q) then
    return engine[engine_of(q)].context;
  elsif w != WRITE_BACK then
    return entry[w].context;
  end;
  c.current := table_current[q];
  c.next := table_next[q];
  return c;
end;

function known(b: Buffer): boolean;
begin
  return !isundefined(b.block);
end;

-- The next packet of the queue would be taken, because its context holds
-- two buffers, its engine holds a read-ahead block, or it holds no engine
-- and its ring holds a block.
function can_take(q: Queue): boolean;
var c: Context;
begin
  c := context_of(q);
  if known(c.current) & known(c.next) then
    return true;
  elsif bound(q) then
    return engine[engine_of(q)].ahead_count > 0;
  end;
  return ring_count[q] > 0;
end;

function wants_read(e: EngineId): boolean;
begin
  if !READ_AHEAD | isundefined(engine[e].queue) | engine[e].reading then
    return false;
  end;
  return engine[e].ahead_count < 2
         & ring_count[engine[e].queue] > engine[e].ahead_count;
end;

function unused(q: Queue; b: Buffer): boolean;
begin
  return !known(b) | owner[q][b.block][b.index] = Ready;
end;

function block_owned_by(q: Queue; b: Block; o: Owner): boolean;
begin
  for i: Index do
    if owner[q][b][i] != o then
      return false;
    end;
  end;
  return true;
end;

-- the engine that the packet in cycle 3 takes, if it binds its queue
function taken_engine(var e: EngineId): boolean;
begin
  if isundefined(stage3.queue) | bound(stage3.queue) then
    return false;
  end;
  for k: EngineId do
    if isundefined(engine[k].queue) then
      e := k;
      return true;
    end;
  end;
  e := lru;
  return true;
end;

function engine_kept(q: Queue): boolean;
var e: EngineId;
begin
  if !bound(q) then
    return false;
  end;
  return !taken_engine(e) | e != engine_of(q);
end;

function saved_context_full(q: Queue): boolean;
var c: Context;
begin
  c := context_of(q);
  return known(c.current) & known(c.next);
end;

function in_flight(q: Queue): boolean;
begin
  return (!isundefined(stage1.queue) & stage1.queue = q)
         | (!isundefined(stage2.queue) & stage2.queue = q)
         | (!isundefined(stage3.queue) & stage3.queue = q);
end;

function stages_busy(): 0..3;
var n: 0..3;
begin
  n := 0;
  if !isundefined(stage1.queue) then n := n + 1; end;
  if !isundefined(stage2.queue) then n := n + 1; end;
  if !isundefined(stage3.queue) then n := n + 1; end;
  return n;
end;

-- write-back buffer

procedure remove_entry(w: EntryId);
begin
  for k: EntryId do
    if k >= w & k + 1 < entry_count then
      entry[k] := entry[k+1];
    end;
  end;
  undefine entry[entry_count-1];
  entry_count := entry_count - 1;
end;

-- A context leaves an engine only here, so the chain is checked here.
procedure push_entry(q: Queue; c: Context);
begin
  if entry_count = WRITE_BACK then
    error "write-back buffer overflow";
  end;
  if entry_of(q) != WRITE_BACK then
    error "queue evicted while its context waits in the write-back buffer";
  end;
  if known(last_next[q]) & c.current != last_next[q] then
    error "saved context disagrees with the last header";
  end;
  entry[entry_count].queue := q;
  entry[entry_count].context := c;
  entry[entry_count].written := 0;
  entry_count := entry_count + 1;
end;

-- rings

procedure ring_append(q: Queue; b: Block);
begin
  if ring_count[q] = RING then
    error "block joins a full ring";
  end;
  if !block_owned_by(q, b, Ready) then
    error "block joins its ring while a buffer is in use";
  end;
  ring_slot[q][ring_count[q]] := b;
  ring_count[q] := ring_count[q] + 1;
end;

-- The engine selects its first read-ahead block, which must be the block
-- at the ring head, and the head moves past it.
procedure use_ahead(e: EngineId);
var q: Queue;
begin
  q := engine[e].queue;
  if engine[e].ahead[0] != ring_slot[q][0] then
    error "read-ahead block is not the ring head";
  end;
  for k: Slot do
    if k + 1 < ring_count[q] then
      ring_slot[q][k] := ring_slot[q][k+1];
    end;
  end;
  undefine ring_slot[q][ring_count[q]-1];
  ring_count[q] := ring_count[q] - 1;
  if engine[e].ahead_count = 2 then
    engine[e].ahead[0] := engine[e].ahead[1];
  else
    undefine engine[e].ahead[0];
  end;
  undefine engine[e].ahead[1];
  engine[e].ahead_count := engine[e].ahead_count - 1;
end;

-- cycle 3 bind, advance and drop

procedure load_engine(q: Queue; c: Context; head: Block; from_entry: boolean;
                      var chosen: EngineId);
var victim: EngineId;
var cancelled: boolean;
begin
  cancelled := false;
  if bound(q) then
    error "queue bound to a second engine";
  end;
  if !from_entry & entry_of(q) != WRITE_BACK then
    error "queue loaded from the table while its context waits in the write-back buffer";
  end;
  if !unused(q, c.current) | !unused(q, c.next) then
    error "loaded context names a buffer in use";
  end;
  if known(last_next[q]) & c.current != last_next[q] then
    error "loaded context disagrees with the last header";
  end;
  undefine victim;
  for e: EngineId do
    if isundefined(victim) & isundefined(engine[e].queue) then
      victim := e;
    end;
  end;
  if isundefined(victim) then
    victim := lru;
    push_entry(engine[victim].queue, engine[victim].context);
    cancelled := engine[victim].reading;
  end;
  chosen := victim;

  -- The table words of a bound queue are stale and, with the bind in
  -- cycle 3, never used. Forgetting them keeps the state space small, and
  -- a use would show as a broken chain.
  if BIND_IN_CYCLE_3 then
    undefine table_current[q];
    undefine table_next[q];
  end;

  engine[victim].queue := q;
  engine[victim].context := c;
  undefine engine[victim].ahead;
  engine[victim].ahead_count := 0;
  if HEAD_READ_ON_BIND & !isundefined(head) then
    engine[victim].ahead[0] := head;
    engine[victim].ahead_count := 1;
  end;
  if CANCEL_READ_ON_LOAD then
    engine[victim].cancel := engine[victim].reading;
  end;

  cover "ring head read at a bind" !isundefined(head) | !COVERS;
  cover "context reloaded from the write-back buffer" from_entry | !EVICTIONS_EXPECTED;
  cover "context reloaded from the table" (!from_entry & known(last_next[q])) | !EVICTIONS_EXPECTED;
  cover "read-ahead cancelled at an eviction" cancelled | !EVICTIONS_EXPECTED;
end;

-- A block that joins the ring after cycle 2 may come too late for this
-- packet, so only the head seen in cycle 2 counts.
procedure drop(binding: boolean);
begin
  cover "packet dropped for want of a buffer" true;
  if binding & !isundefined(stage3.head) then
    error "packet dropped at a bind although its ring held a block";
  end;
end;

procedure take_packet(q: Queue; e: EngineId; binding: boolean; captured: Buffer);
var c: Buffer;
var n: Buffer;
begin
  -- a read-ahead block for a context that ran out
  if !known(engine[e].context.current) then
    if engine[e].ahead_count = 0 then
      drop(binding);
      return;
    end;
    engine[e].context.current.block := engine[e].ahead[0];
    engine[e].context.current.index := 0;
    engine[e].context.next.block := engine[e].ahead[0];
    engine[e].context.next.index := 1;
    use_ahead(e);
  elsif !known(engine[e].context.next) then
    if engine[e].ahead_count = 0 then
      drop(binding);
      return;
    end;
    engine[e].context.next.block := engine[e].ahead[0];
    engine[e].context.next.index := 0;
    use_ahead(e);
  end;

  c := engine[e].context.current;
  n := engine[e].context.next;
  if !ADVANCE_BYPASS & known(captured) then
    c := captured;
  end;

  -- ownership, chain and order
  if owner[q][c.block][c.index] != Ready then
    error "buffer handed out twice in one pass";
  end;
  if known(last_next[q]) & last_next[q] != c then
    error "packet not written to the buffer named in the last header";
  end;
  if n.block = c.block & n.index != c.index + 1 then
    error "buffers of a block out of address order";
  end;
  if n.block != c.block & (n.index != 0 | c.index != BUFFERS-1) then
    error "block left before its last buffer";
  end;

  owner[q][c.block][c.index] := Host;
  last_next[q] := n;
  if PROMPT_DRIVER & block_owned_by(q, c.block, Host) then
    for i: Index do
      owner[q][c.block][i] := Ready;
    end;
    ring_append(q, c.block);
  end;

  -- One-cycle advance. A pointer that runs off its block becomes unknown,
  -- and the next packet takes the first read-ahead block.
  engine[e].context.current := n;
  if n.index < BUFFERS-1 then
    engine[e].context.next.index := n.index + 1;
  else
    undefine engine[e].context.next;
  end;
end;

procedure cycle3();
var q: Queue;
var w: EntryRef;
var chosen: EngineId;
var c: Context;
var captured: Buffer;
var binding: boolean;
begin
  q := stage3.queue;
  undefine captured;
  binding := true;

  if BIND_IN_CYCLE_3 then
    w := entry_of(q);
    if bound(q) then
      chosen := engine_of(q);
      binding := false;
      captured := stage3.context.current;
    elsif w != WRITE_BACK then
      c := entry[w].context;
      remove_entry(w);
      load_engine(q, c, stage3.head, true, chosen);
    else
      load_engine(q, stage3.context, stage3.head, false, chosen);
    end;
  else
    -- the compare of cycle 1 stands
    if stage3.source = FromEngine then
      chosen := stage3.engine;
      binding := false;
      captured := stage3.context.current;
    else
      w := entry_of(q);
      if w != WRITE_BACK then
        remove_entry(w);
      end;
      load_engine(q, stage3.context, stage3.head, w != WRITE_BACK, chosen);
    end;
  end;

  take_packet(q, chosen, binding, captured);

  -- with two engines the least recently used one is the other
  lru := chosen;
  for k: EngineId do
    if k != chosen then
      lru := k;
    end;
  end;
end;

startstate
begin
  undefine rx_offer;
  rx_ready := true;
  rx_ready_low := 0;
  undefine doorbell_offer;
  undefine doorbell_offer_index;
  undefine stage1;
  undefine stage2;
  undefine stage3;
  for e: EngineId do
    undefine engine[e];
    engine[e].ahead_count := 0;
    engine[e].reading := false;
    engine[e].cancel := false;
  end;
  undefine lru;
  undefine entry;
  entry_count := 0;
  undefine ring_read;
  undefine held_return;
  undefine doorbell;
  undefine reclaim_read;
  undefine reclaim_write;
  for q: Queue do
    -- every valid bit of the table reads 0 until the queue is written back
    undefine table_current[q];
    undefine table_next[q];
    undefine ring_slot[q];
    ring_count[q] := 0;
    undefine last_next[q];
    for b: Block do
      counter[q][b] := 0;
      for i: Index do
        owner[q][b][i] := Driver;
      end;
      if PROMPT_DRIVER then
        for i: Index do
          owner[q][b][i] := Ready;
        end;
        ring_append(q, b);
      end;
    end;
  end;
end;

-- doorbell input

procedure offer(kind: DoorbellKind; q: Queue; b: Block; n: Count);
begin
  doorbell_offer.kind := kind;
  doorbell_offer.queue := q;
  doorbell_offer.block := b;
  doorbell_offer.count := n;
end;

-- The driver's side of a doorbell takes effect only when the doorbell is
-- accepted.
procedure take_doorbell();
var q: Queue;
var b: Block;
begin
  doorbell := doorbell_offer;
  q := doorbell.queue;
  b := doorbell.block;
  if doorbell.kind = Post then
    for i: Index do
      owner[q][b][i] := Posting;
    end;
  elsif doorbell.count = BUFFERS then
    for i: Index do
      owner[q][b][i] := Freed;
    end;
  else
    owner[q][b][doorbell_offer_index] := Freed;
  end;
end;

-- one host_clk cycle

procedure clock();
var returning: RingRead;
var next2: Stage;
var next3: Stage;
var next_write: Reclaim;
var new_return: BlockRef;
var counter_busy: boolean;
var ring_busy: boolean;
var table_busy: boolean;
var stage1_moves: boolean;
var stage1_miss: boolean;
var post_done: boolean;
var post_waits: boolean;
var free_done: boolean;
var bypass_between_blocks: boolean;
var drain: boolean;
var drain_queue: Queue;
var drain_word: 0..1;
var drain_context: Context;
var reader: EngineId;
var e: EngineId;
var w: EntryRef;
var q: Queue;
begin
  returning := ring_read;
  undefine ring_read;
  undefine next2;
  undefine next3;
  undefine new_return;

  -- counter write, then the add for the free behind it
  counter_busy := false;
  if !isundefined(reclaim_write.queue) then
    q := reclaim_write.queue;
    for k: Block do
      if k != reclaim_write.block & reclaim_write.word[k] != counter[q][k] then
        error "free count lost";
      end;
    end;
    counter[q] := reclaim_write.word;
    counter_busy := true;
    if reclaim_write.full then
      if !block_owned_by(q, reclaim_write.block, Freed) then
        error "block returns with a buffer in use";
      end;
      for i: Index do
        owner[q][reclaim_write.block][i] := Ready;
      end;
      new_return.queue := q;
      new_return.block := reclaim_write.block;
    end;
  end;

  undefine next_write;
  bypass_between_blocks := false;
  if !isundefined(reclaim_read.queue) then
    next_write := reclaim_read;
    q := reclaim_read.queue;
    if !isundefined(reclaim_write.queue) then
      if reclaim_write.queue = q
         & (COUNTER_BYPASS_BY_WORD | reclaim_write.block = reclaim_read.block) then
        next_write.word := reclaim_write.word;
        bypass_between_blocks := reclaim_write.block != reclaim_read.block;
      end;
    end;
    if next_write.word[next_write.block] + next_write.count > BUFFERS then
      error "free count runs past the block";
    end;
    next_write.word[next_write.block] := next_write.word[next_write.block] + next_write.count;
    next_write.full := next_write.word[next_write.block] = BUFFERS;
    if next_write.full then
      next_write.word[next_write.block] := 0;
    end;
  end;

  -- cycle 1 compare against the registers as they stand
  stage1_miss := false;
  if !isundefined(stage1.queue) then
    next2 := stage1;
    w := entry_of(stage1.queue);
    if bound(stage1.queue) then
      next2.source := FromEngine;
      if !BIND_IN_CYCLE_3 then
        next2.engine := engine_of(stage1.queue);
      end;
    elsif w != WRITE_BACK then
      -- with the bind in cycle 3 only a miss matters from here on
      if BIND_IN_CYCLE_3 then
        next2.source := FromEngine;
      else
        next2.source := FromEntry;
      end;
    else
      next2.source := FromTable;
      stage1_miss := true;
    end;
  end;

  -- table port, pointer read of cycle 2 first, write-back last
  table_busy := false;
  ring_busy := false;
  if !isundefined(stage2.queue) then
    next3 := stage2;
    q := stage2.queue;
    if stage2.source = FromTable then
      next3.context.next := table_next[q];
      table_busy := true;
    end;

    -- Cycle 2 selection. With the bind in cycle 3 an engine's context is
    -- taken there, so it is kept only to show what the advance bypass is
    -- for.
    w := entry_of(q);
    if BIND_IN_CYCLE_3 then
      if bound(q) then
        if ADVANCE_BYPASS then
          undefine next3.context;
        else
          next3.context := engine[engine_of(q)].context;
        end;
      elsif w != WRITE_BACK then
        next3.context := entry[w].context;
      end;
    elsif stage2.source = FromEngine then
      next3.context := engine[stage2.engine].context;
    elsif stage2.source = FromEntry & w != WRITE_BACK then
      next3.context := entry[w].context;
    end;

    -- Ring head, first on the ring port, for a queue that holds no engine
    -- or loses it in this cycle and whose saved context lacks a buffer. Its
    -- ring head cannot move before cycle 3. The RTL can keep a pointer valid
    -- bit in word q to know this in cycle 2. Without the read the head is
    -- still noted, for the drop check.
    if !engine_kept(q) & ring_count[q] > 0 & !saved_context_full(q) then
      next3.head := ring_slot[q][0];
      ring_busy := HEAD_READ_ON_BIND;
    end;
  end;

  stage1_moves := false;
  if !isundefined(stage1.queue) then
    if !table_busy then
      if stage1_miss then
        next2.context.current := table_current[stage1.queue];
      end;
      table_busy := true;
      stage1_moves := true;
    elsif !stage1_miss then
      stage1_moves := true;
    end;
  end;
  if !stage1_moves then
    undefine next2;
  end;

  drain := false;
  if !table_busy & entry_count > 0 then
    drain := true;
    drain_queue := entry[0].queue;
    drain_word := entry[0].written;
    drain_context := entry[0].context;
  end;

  -- Ring port after the head read: a block return, then a post, then one
  -- read-ahead. A return that finds the port taken waits a cycle.
  if !isundefined(held_return.queue) then
    if !isundefined(new_return.queue) then
      error "two block returns wait for the ring";
    end;
    new_return := held_return;
    undefine held_return;
  end;
  if !isundefined(new_return.queue) then
    if ring_busy then
      held_return := new_return;
      undefine new_return;
    else
      ring_busy := true;
    end;
  end;

  post_done := false;
  post_waits := false;
  if !isundefined(doorbell.kind) then
    if doorbell.kind = Post then
      if !ring_busy then
        post_done := true;
        ring_busy := true;
      else
        post_waits := !isundefined(new_return.queue);
      end;
    end;
  end;

  -- the least recently used engine reads first
  undefine reader;
  if !ring_busy then
    if !isundefined(lru) then
      if wants_read(lru) then
        reader := lru;
      end;
    end;
    for k: EngineId do
      if isundefined(reader) & wants_read(k) then
        reader := k;
      end;
    end;
  end;
  if !isundefined(reader) then
    q := engine[reader].queue;
    ring_read.engine := reader;
    ring_read.queue := q;
    ring_read.block := ring_slot[q][engine[reader].ahead_count];
    engine[reader].reading := true;
    engine[reader].cancel := false;
  end;

  -- cycle 3
  if !isundefined(stage3.queue) then
    cycle3();
  end;

  -- read-ahead data from the last cycle
  if !isundefined(returning.queue) then
    e := returning.engine;
    if !engine[e].cancel & !isundefined(engine[e].queue) then
      if engine[e].ahead_count = 2 then
        error "read-ahead overflow";
      end;
      engine[e].ahead[engine[e].ahead_count] := returning.block;
      engine[e].ahead_count := engine[e].ahead_count + 1;

    end;
    engine[e].reading := false;
    engine[e].cancel := false;
  end;

  -- write-back to the table
  if drain then
    if drain_word = 0 then
      table_current[drain_queue] := drain_context.current;
    else
      table_next[drain_queue] := drain_context.next;
    end;
    w := entry_of(drain_queue);
    if w != WRITE_BACK then
      if drain_word = 0 then
        entry[w].written := 1;
      else
        remove_entry(w);
        if !bound(drain_queue) & known(last_next[drain_queue])
           & table_current[drain_queue] != last_next[drain_queue] then
          error "table context disagrees with the last header";
        end;
      end;
    end;
  end;

  -- ring writes
  if !isundefined(new_return.queue) then
    ring_append(new_return.queue, new_return.block);
  end;
  if post_done then
    if !block_owned_by(doorbell.queue, doorbell.block, Posting) then
      error "post of a block that the hardware holds";
    end;
    for i: Index do
      owner[doorbell.queue][doorbell.block][i] := Ready;
    end;
    ring_append(doorbell.queue, doorbell.block);
  end;

  -- reclaim read
  free_done := false;
  undefine reclaim_read;
  if !isundefined(doorbell.kind) then
    if doorbell.kind = Free & !counter_busy then
      free_done := true;
      reclaim_read.queue := doorbell.queue;
      reclaim_read.block := doorbell.block;
      reclaim_read.count := doorbell.count;
      reclaim_read.word := counter[doorbell.queue];
    end;
  end;
  reclaim_write := next_write;

  -- doorbell register
  if post_done | free_done then
    undefine doorbell;
  end;
  if isundefined(doorbell.kind) & !isundefined(doorbell_offer.kind) then
    take_doorbell();
  end;
  undefine doorbell_offer;
  undefine doorbell_offer_index;

  -- pipeline registers
  stage3 := next3;
  stage2 := next2;
  if stage1_moves then
    undefine stage1;
  end;
  if rx_ready & !isundefined(rx_offer) then
    if !isundefined(stage1.queue) then
      error "packet arrives while the input register is full";
    end;
    undefine stage1;
    stage1.queue := rx_offer;
  end;
  undefine rx_offer;

  -- rx_ready for the next cycle
  rx_ready := !(stage1_moves & stage1_miss)
              & entry_count + stages_busy() + 1 <= WRITE_BACK;
  if rx_ready then
    rx_ready_low := 0;
  elsif rx_ready_low = RX_READY_LOW_MAX then
    error "rx_ready stays low too long";
  else
    rx_ready_low := rx_ready_low + 1;
  end;

  cover "packet waits in cycle 1 for the table port"
    (!isundefined(stage1.queue) & !stage1_moves) | !COVERS;
  cover "write-back entry drained"
    (drain & drain_word = 1) | !EVICTIONS_EXPECTED;
  cover "rx_ready held low by the write-back count"
    entry_count + stages_busy() + 1 > WRITE_BACK | !EVICTIONS_EXPECTED;
  cover "counter bypass between two blocks"
    bypass_between_blocks | !FREES_EXPECTED;
  cover "post waits for a block return"
    post_waits | !FREES_EXPECTED;
  cover "block return waits for the ring port"
    !isundefined(held_return.queue) | !FREES_EXPECTED | QUEUES = 1;
  cover "two read-ahead blocks"
    (exists k: EngineId do engine[k].ahead_count = 2 end) | !FREES_EXPECTED;
end;

-- Each rule firing is one cycle with its inputs. A packet or a doorbell
-- offered in a cycle without ready is not held over.

-- An offer that finds rx_ready low would give the same cycle as no offer.
function may_offer(q: Queue): boolean;
begin
  return rx_ready & (!SPACED_PACKETS | !in_flight(q));
end;

rule "cycle"
  true
==>
begin
  clock();
end;

ruleset p: Queue do
  rule "cycle with a packet"
    may_offer(p)
  ==>
  begin
    rx_offer := p;
    clock();
  end;
end;

ruleset q: Queue; b: Block do
  rule "cycle with a post"
    !PROMPT_DRIVER & block_owned_by(q, b, Driver)
  ==>
  begin
    offer(Post, q, b, 0);
    clock();
  end;

  rule "cycle with a whole-block free"
    !PROMPT_DRIVER & block_owned_by(q, b, Host)
  ==>
  begin
    offer(Free, q, b, BUFFERS);
    clock();
  end;
end;

ruleset q: Queue; b: Block; i: Index do
  rule "cycle with a free"
    !PROMPT_DRIVER & owner[q][b][i] = Host
  ==>
  begin
    offer(Free, q, b, 1);
    doorbell_offer_index := i;
    clock();
  end;
end;

ruleset p: Queue; q: Queue; b: Block; i: Index do
  rule "cycle with a packet and a free"
    !PROMPT_DRIVER & may_offer(p) & owner[q][b][i] = Host
  ==>
  begin
    rx_offer := p;
    offer(Free, q, b, 1);
    doorbell_offer_index := i;
    clock();
  end;
end;

ruleset p: Queue; q: Queue; b: Block do
  rule "cycle with a packet and a post"
    !PROMPT_DRIVER & may_offer(p) & block_owned_by(q, b, Driver)
  ==>
  begin
    rx_offer := p;
    offer(Post, q, b, 0);
    clock();
  end;

  rule "cycle with a packet and a whole-block free"
    !PROMPT_DRIVER & may_offer(p) & block_owned_by(q, b, Host)
  ==>
  begin
    rx_offer := p;
    offer(Free, q, b, BUFFERS);
    clock();
  end;
end;

-- Deadlock: from every state the pipeline can again reach one in which the
-- next packet of every queue would be taken.
liveness "every queue can go on"
  forall q: Queue do
    can_take(q)
  end;
