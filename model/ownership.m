-- Buffer ownership between the driver and the receive allocator

const
  QUEUES: 2;
  BLOCKS: 2;
  BUFFERS: 2;
  RING: 2;
  DOORBELL_DEPTH: 2;
  WRITE_DEPTH: 4;

  -- driver clears byte 11 before a post or a free
  CLEAR_ON_POST: true;
  CLEAR_ON_FREE: true;

type
  Queue: scalarset(QUEUES);
  Block: scalarset(BLOCKS);
  Index: 0..BUFFERS-1;
  Count: 0..BUFFERS;
  Slot: 0..RING-1;
  Fill: 0..RING;

  Buffer: record
    block: Block;
    index: Index;
  end;

  -- Where a buffer stands in its pass. The driver owns it before its block
  -- is posted and from Held until it sends the free, the hardware from Ready
  -- until its header lands.
  Owner: enum {Driver, Ready, Taken, Written, Landed, Held, Freed, Counted};

  DoorbellKind: enum {Post, Free};
  Doorbell: record
    kind: DoorbellKind;
    queue: Queue;
    block: Block;
    count: Count;
  end;

  WriteKind: enum {Data, Header};
  Write: record
    kind: WriteKind;
    queue: Queue;
    buffer: Buffer;
    next: Buffer;
  end;

  Engine: record
    current: Buffer;
    next: Buffer;
    ahead: array [0..1] of Block;
    ahead_count: 0..2;
  end;

  Ring: record
    slot: array [Slot] of Block;
    head: Slot;
    count: Fill;
  end;

var
  -- host memory, one header line per buffer
  filled: array [Queue] of array [Block] of array [Index] of boolean;
  next_hop: array [Queue] of array [Block] of array [Index] of Buffer;

  -- driver
  posted: array [Queue] of array [Block] of boolean;
  expect: array [Queue] of Buffer;

  -- channels
  doorbells: array [0..DOORBELL_DEPTH-1] of Doorbell;
  doorbell_count: 0..DOORBELL_DEPTH;
  writes: array [0..WRITE_DEPTH-1] of Write;
  write_count: 0..WRITE_DEPTH;

  -- hardware
  engine: array [Queue] of Engine;
  ring: array [Queue] of Ring;
  counter: array [Queue] of array [Block] of Count;

  -- checker state
  owner: array [Queue] of array [Block] of array [Index] of Owner;
  last_next: array [Queue] of Buffer;

-- channel operations

procedure send_doorbell(kind: DoorbellKind; q: Queue; b: Block; n: Count);
begin
  assert doorbell_count < DOORBELL_DEPTH "doorbell channel overflow";
  doorbells[doorbell_count].kind := kind;
  doorbells[doorbell_count].queue := q;
  doorbells[doorbell_count].block := b;
  doorbells[doorbell_count].count := n;
  doorbell_count := doorbell_count + 1;
end;

procedure pop_doorbell();
begin
  for i: 0..DOORBELL_DEPTH-2 do
    if i + 1 < doorbell_count then
      doorbells[i] := doorbells[i+1];
    end;
  end;
  undefine doorbells[doorbell_count-1];
  doorbell_count := doorbell_count - 1;
end;

procedure send_write(kind: WriteKind; q: Queue; buffer: Buffer; next: Buffer);
begin
  assert write_count < WRITE_DEPTH "write lane overflow";
  writes[write_count].kind := kind;
  writes[write_count].queue := q;
  writes[write_count].buffer := buffer;
  if kind = Header then
    writes[write_count].next := next;
  end;
  write_count := write_count + 1;
end;

procedure pop_write();
begin
  for i: 0..WRITE_DEPTH-2 do
    if i + 1 < write_count then
      writes[i] := writes[i+1];
    end;
  end;
  undefine writes[write_count-1];
  write_count := write_count - 1;
end;

-- ring operations

procedure ring_append(q: Queue; b: Block);
var tail: Slot;
begin
  if ring[q].count = RING then
    error "block joins a full ring";
  end;
  tail := (ring[q].head + ring[q].count) % RING;
  ring[q].slot[tail] := b;
  ring[q].count := ring[q].count + 1;
end;

-- The engine selects its first read-ahead block, which must be the block
-- at the ring head, and the head moves past it.
procedure use_ahead(q: Queue);
begin
  assert engine[q].ahead_count > 0 "no read-ahead block to select";
  assert engine[q].ahead[0] = ring[q].slot[ring[q].head] "read-ahead block is not the ring head";
  undefine ring[q].slot[ring[q].head];
  ring[q].head := (ring[q].head + 1) % RING;
  ring[q].count := ring[q].count - 1;
  if engine[q].ahead_count = 2 then
    engine[q].ahead[0] := engine[q].ahead[1];
    undefine engine[q].ahead[1];
  else
    undefine engine[q].ahead[0];
  end;
  engine[q].ahead_count := engine[q].ahead_count - 1;
end;

function held_in_block(q: Queue; b: Block): Count;
var n: Count;
begin
  n := 0;
  for i: Index do
    if owner[q][b][i] = Held then
      n := n + 1;
    end;
  end;
  return n;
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

startstate
begin
  for q: Queue do
    for b: Block do
      posted[q][b] := false;
      counter[q][b] := 0;
      for i: Index do
        -- memory comes up with whatever an earlier user left in it
        filled[q][b][i] := true;
        undefine next_hop[q][b][i];
        owner[q][b][i] := Driver;
      end;
    end;
    undefine expect[q];
    undefine engine[q];
    engine[q].ahead_count := 0;
    undefine ring[q];
    ring[q].head := 0;
    ring[q].count := 0;
    undefine last_next[q];
  end;
  undefine doorbells;
  doorbell_count := 0;
  undefine writes;
  write_count := 0;
end;

-- driver

ruleset q: Queue; b: Block do
  rule "driver posts a block"
    !posted[q][b] & doorbell_count < DOORBELL_DEPTH
  ==>
  var first: boolean;
  begin
    first := true;
    for c: Block do
      if posted[q][c] then
        first := false;
      end;
    end;
    if CLEAR_ON_POST then
      for i: Index do
        filled[q][b][i] := false;
      end;
    end;
    if first then
      expect[q].block := b;
      expect[q].index := 0;
    end;
    posted[q][b] := true;
    send_doorbell(Post, q, b, 0);
  end;
end;

ruleset q: Queue do
  rule "driver sees a filled header"
    !isundefined(expect[q].block)
    & filled[q][expect[q].block][expect[q].index]
  ==>
  var b: Block;
  var i: Index;
  begin
    b := expect[q].block;
    i := expect[q].index;
    if owner[q][b][i] != Landed then
      error "stale header taken as a new packet";
    end;
    owner[q][b][i] := Held;
    expect[q] := next_hop[q][b][i];
  end;
end;

-- The driver frees one buffer at a time in any order, or every held buffer
-- of a block at once.
ruleset q: Queue; b: Block; i: Index do
  rule "driver frees one buffer"
    owner[q][b][i] = Held & doorbell_count < DOORBELL_DEPTH
  ==>
  begin
    if CLEAR_ON_FREE then
      filled[q][b][i] := false;
    end;
    owner[q][b][i] := Freed;
    send_doorbell(Free, q, b, 1);
  end;
end;

ruleset q: Queue; b: Block do
  rule "driver frees a block's held buffers"
    held_in_block(q, b) > 1 & doorbell_count < DOORBELL_DEPTH
  ==>
  var n: Count;
  begin
    n := held_in_block(q, b);
    for i: Index do
      if owner[q][b][i] = Held then
        if CLEAR_ON_FREE then
          filled[q][b][i] := false;
        end;
        owner[q][b][i] := Freed;
      end;
    end;
    send_doorbell(Free, q, b, n);
  end;
end;

-- hardware

rule "hardware takes a doorbell"
  doorbell_count > 0
==>
var d: Doorbell;
var n: Count;
begin
  d := doorbells[0];
  pop_doorbell();
  if d.kind = Post then
    if !block_owned_by(d.queue, d.block, Driver) then
      error "post of a block that the hardware holds";
    end;
    for i: Index do
      owner[d.queue][d.block][i] := Ready;
    end;
    ring_append(d.queue, d.block);
  else
    if counter[d.queue][d.block] + d.count > BUFFERS then
      error "free count runs past the block";
    end;

    -- the counter only counts, so the buffers counted are the freed ones
    n := d.count;
    for i: Index do
      if n > 0 & owner[d.queue][d.block][i] = Freed then
        owner[d.queue][d.block][i] := Counted;
        n := n - 1;
      end;
    end;
    if n != 0 then
      error "free of a buffer that the driver does not hold";
    end;

    counter[d.queue][d.block] := counter[d.queue][d.block] + d.count;
    cover "free of the block that the engine allocates from"
      !isundefined(engine[d.queue].current.block)
      & engine[d.queue].current.block = d.block;
    if counter[d.queue][d.block] = BUFFERS then
      cover "block back in its ring" true;
      if !block_owned_by(d.queue, d.block, Counted) then
        error "block returns with a buffer in use";
      end;
      counter[d.queue][d.block] := 0;
      for i: Index do
        owner[d.queue][d.block][i] := Ready;
      end;
      ring_append(d.queue, d.block);
    end;
  end;
end;

ruleset q: Queue do
  rule "engine reads ahead"
    engine[q].ahead_count < 2 & ring[q].count > engine[q].ahead_count
  ==>
  var k: 0..1;
  begin
    k := engine[q].ahead_count;
    engine[q].ahead[k] := ring[q].slot[(ring[q].head + k) % RING];
    engine[q].ahead_count := k + 1;
  end;
end;

-- A packet is taken only when its own buffer and the next one are known.
-- A next-hop pointer that runs off its block becomes unknown, and the next
-- packet takes the first read-ahead block.
ruleset q: Queue do
  rule "engine takes a packet"
    write_count + 2 <= WRITE_DEPTH
    & ((!isundefined(engine[q].current.block) & !isundefined(engine[q].next.block))
       | engine[q].ahead_count > 0)
  ==>
  var c: Buffer;
  var n: Buffer;
  begin
    -- select a read-ahead block
    if isundefined(engine[q].current.block) then
      engine[q].current.block := engine[q].ahead[0];
      engine[q].current.index := 0;
      engine[q].next.block := engine[q].ahead[0];
      engine[q].next.index := 1;
      use_ahead(q);
    elsif isundefined(engine[q].next.block) then
      engine[q].next.block := engine[q].ahead[0];
      engine[q].next.index := 0;
      use_ahead(q);
    end;
    c := engine[q].current;
    n := engine[q].next;

    -- ownership, chain and order
    if owner[q][c.block][c.index] != Ready then
      error "buffer handed out twice in one pass";
    end;
    if !isundefined(last_next[q].block) & last_next[q] != c then
      error "packet not written to the buffer named in the last header";
    end;
    if n.block = c.block & n.index != c.index + 1 then
      error "buffers of a block out of address order";
    end;
    if n.block != c.block & (n.index != 0 | c.index != BUFFERS-1) then
      error "block left before its last buffer";
    end;

    owner[q][c.block][c.index] := Taken;
    send_write(Data, q, c, n);
    send_write(Header, q, c, n);
    last_next[q] := n;

    -- advance
    engine[q].current := n;
    if n.index < BUFFERS-1 then
      engine[q].next.index := n.index + 1;
    else
      undefine engine[q].next;
    end;
  end;
end;

-- Posted writes land in order.
rule "memory takes a write"
  write_count > 0
==>
var w: Write;
begin
  w := writes[0];
  pop_write();
  if w.kind = Data then
    if owner[w.queue][w.buffer.block][w.buffer.index] != Taken then
      error "data written to a buffer the hardware does not hold";
    end;
    owner[w.queue][w.buffer.block][w.buffer.index] := Written;
  else
    if owner[w.queue][w.buffer.block][w.buffer.index] != Written then
      error "header lands before the packet data";
    end;
    owner[w.queue][w.buffer.block][w.buffer.index] := Landed;
    filled[w.queue][w.buffer.block][w.buffer.index] := true;
    next_hop[w.queue][w.buffer.block][w.buffer.index] := w.next;
  end;
end;

-- invariants

ruleset q: Queue do
  invariant "engine holds only unused buffers"
    (isundefined(engine[q].current.block)
     | owner[q][engine[q].current.block][engine[q].current.index] = Ready)
    & (isundefined(engine[q].next.block)
       | owner[q][engine[q].next.block][engine[q].next.index] = Ready);

  invariant "ring holds only whole unused blocks"
    forall k: Slot do
      k >= ring[q].count
      | (block_owned_by(q, ring[q].slot[(ring[q].head + k) % RING], Ready)
         & (isundefined(engine[q].current.block)
            | engine[q].current.block != ring[q].slot[(ring[q].head + k) % RING])
         & (isundefined(engine[q].next.block)
            | engine[q].next.block != ring[q].slot[(ring[q].head + k) % RING]))
    end;

  invariant "read-ahead agrees with the ring"
    forall k: 0..1 do
      k >= engine[q].ahead_count
      | engine[q].ahead[k] = ring[q].slot[(ring[q].head + k) % RING]
    end;

  -- no deadlock, so every state leads back to a packet taken and received
  liveness "queue can take a packet"
    (!isundefined(engine[q].current.block) & !isundefined(engine[q].next.block))
    | engine[q].ahead_count > 0;

  liveness "driver can receive"
    !isundefined(expect[q].block)
    & owner[q][expect[q].block][expect[q].index] = Landed;
end;
