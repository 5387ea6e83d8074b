const
  BLOCKS: 3;
  SLOTS: 3;
  MISSES: 2;
  PENDING: 3;
  REQUESTS: 3;
  STALL_LIMIT: 8;

  -- fixes taken after counterexamples (false gives the rule as first written)
  SLOT_VICTIM_NOT_DECODING: true;
  TAG_WRITE_FORWARD: true;

  -- rules of the specification (false seeds the fault the rule prevents)
  WAY_VICTIM_UNNAMED: true;
  PENDING_MISS_RETRIES: true;
  RESET_CLEARS_FLAGS: true;
  ASSEMBLY_YIELDS_STORE: true;

type
  Block: scalarset(BLOCKS);
  Id: 0..REQUESTS-1;
  Slot: scalarset(SLOTS);
  QueueIndex: 0..SLOTS;
  Way: 0..1;
  Miss: 0..MISSES-1;
  Count: 1..2;
  Triangle: 0..1;
  Beat: 0..3;

  RequestState: enum {
    R_FREE, R_REGISTER, R_ENCODED, R_WAIT_SLOT, R_RETRY_ENCODED,
    R_HIT, R_ASSEMBLY
  };

  SlotState: enum {
    S_EMPTY, S_ALLOCATED, S_FILL_WAIT, S_QUEUED, S_RUNNING, S_DECODED
  };

  DecoderState: enum {
    D_IDLE, D_READ0, D_READ1, D_WAIT_STORE, D_LEAD1, D_LEAD2, D_WRITE1, D_WRITE2, D_DONE
  };

  MissState: enum { M_FREE, M_OUT };

  L1State: enum { L_IDLE, L_ASKED, L_WAIT, L_SENDING };

  Request: record
    state: RequestState;
    block: Block;
    count: Count;
    slot: Slot;
    expected: Triangle;
  end;

  SlotEntry: record
    state: SlotState;
    block: Block;
    way: Way;
    miss: Miss;
    data: Block;
  end;

  WayEntry: record
    valid: boolean;
    pending: boolean;
    tag: Block;
    half0: Block;
    half1: Block;
  end;

  MissRegister: record
    state: MissState;
    way: Way;
    slot: Slot;
  end;

  L1Entry: record
    state: L1State;
    block: Block;
    beat: Beat;
  end;

  FillRegister: record
    valid: boolean;
    miss: Miss;
    beat: Beat;
    block: Block;
  end;

  TagSnapshot: array [Way] of Block;

  EncodedStage: record
    valid: boolean;
    id: Id;
    slot: Slot;
    tags: TagSnapshot;
  end;

  TagWrite: record
    valid: boolean;
    way: Way;
    block: Block;
  end;

  HitRegister: record
    valid: boolean;
    id: Id;
    slot: Slot;
  end;

  Decoder: record
    state: DecoderState;
    slot: Slot;
    way: Way;
    half0: Block;
    half1: Block;
  end;

  Current: record
    valid: boolean;
    id: Id;
    slot: Slot;
    next: Triangle;
  end;

  ReadStage: record
    valid: boolean;
    id: Id;
    slot: Slot;
    triangle: Triangle;
    data: Block;
  end;

  RequestRegister: record
    valid: boolean;
    id: Id;
  end;

  Machine: record
    request: array [Id] of Request;
    request_register: RequestRegister;
    request_ready: boolean;
    encoded: EncodedStage;
    tag_write: TagWrite;
    slot: array [Slot] of SlotEntry;
    way: array [Way] of WayEntry;
    way_lru: Way;
    miss: array [Miss] of MissRegister;
    fill_active: boolean;
    fill_miss: Miss;
    fill_next: Beat;
    fill_register: FillRegister;
    l1: array [Miss] of L1Entry;
    decoder: Decoder;
    hit: HitRegister;
    current: Current;
    index_stage: ReadStage;
    vertex_stage: ReadStage;
    hold_store: boolean;
    output_busy: boolean;
    output_id: Id;
    decode_queue: array [0..SLOTS-1] of Slot;
    decode_queued: QueueIndex;
    stall: 0..STALL_LIMIT;
  end;

var
  m: Machine;

-- helpers

procedure CopyBlock(var target: Block; var source: Block);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function SameBlock(var a: Block; var b: Block): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return false;
  end;
  return a = b;
end;

function InLookup(state: RequestState): boolean;
begin
  return state = R_REGISTER | state = R_ENCODED | state = R_WAIT_SLOT
       | state = R_RETRY_ENCODED;
end;

function IsRetry(state: RequestState): boolean;
begin
  return state = R_RETRY_ENCODED;
end;

function Decoding(state: SlotState): boolean;
begin
  return state = S_ALLOCATED | state = S_FILL_WAIT | state = S_QUEUED | state = S_RUNNING;
end;

function Dispatchable(var x: Machine; i: Id): boolean;
begin
  return x.request[i].state = R_WAIT_SLOT & x.slot[x.request[i].slot].state = S_DECODED;
end;

function AnyDispatchable(var x: Machine): boolean;
begin
  return exists i: Id do Dispatchable(x, i) end;
end;

function AnyRetry(var x: Machine): boolean;
begin
  return exists i: Id do IsRetry(x.request[i].state) end;
end;

function StoreRequest(var x: Machine): boolean;
begin
  return x.decoder.state = D_LEAD1 | x.decoder.state = D_LEAD2
       | x.decoder.state = D_WRITE1 | x.decoder.state = D_WRITE2;
end;

function StoreWrite(var x: Machine): boolean;
begin
  return x.decoder.state = D_WRITE1 | x.decoder.state = D_WRITE2;
end;

function FillSending(var x: Machine): boolean;
begin
  return exists k: Miss do x.l1[k].state = L_SENDING end;
end;

function LookupStageFree(var x: Machine): boolean;
begin
  return !x.request_register.valid & !x.tag_write.valid;
end;

-- fixed priority, lowest request id first

function FirstRetry(var x: Machine): Id;
begin
  for i: Id do
    if IsRetry(x.request[i].state) then
      return i;
    end;
  end;
  return 0;
end;

function FirstDispatchable(var x: Machine): Id;
begin
  for i: Id do
    if Dispatchable(x, i) then
      return i;
    end;
  end;
  return 0;
end;

procedure Enqueue(k: Slot);
begin
  assert m.decode_queued < SLOTS "decode queue overflow";
  m.decode_queue[m.decode_queued] := k;
  m.decode_queued := m.decode_queued + 1;
end;

procedure Dequeue();
begin
  for q: 0..SLOTS-2 do
    if q + 1 < m.decode_queued then
      m.decode_queue[q] := m.decode_queue[q + 1];
    end;
  end;
  m.decode_queued := m.decode_queued - 1;
  undefine m.decode_queue[m.decode_queued];
end;

-- slot victim rules

function SlotNamed(var x: Machine; k: Slot): boolean;
begin
  if exists i: Id do
       (x.request[i].state = R_WAIT_SLOT | x.request[i].state = R_RETRY_ENCODED)
       & x.request[i].slot = k
     end then
    return true;
  end;
  if x.hit.valid & x.hit.slot = k then
    return true;
  end;
  if x.current.valid & x.current.slot = k then
    return true;
  end;
  return false;
end;

function SlotEligible(var x: Machine; k: Slot): boolean;
begin
  if SlotNamed(x, k) then
    return false;
  end;
  if SLOT_VICTIM_NOT_DECODING & Decoding(x.slot[k].state) then
    return false;
  end;
  return true;
end;

-- way victim rules

function WayNamed(var x: Machine; w: Way): boolean;
begin
  if exists k: Slot do
       (x.slot[k].state = S_QUEUED | x.slot[k].state = S_RUNNING) & x.slot[k].way = w
     end then
    return true;
  end;
  if x.tag_write.valid & x.tag_write.way = w then
    return true;
  end;
  return false;
end;

function WayEligible(var x: Machine; w: Way): boolean;
begin
  if x.way[w].pending then
    return false;
  end;
  if WAY_VICTIM_UNNAMED & WayNamed(x, w) then
    return false;
  end;
  return true;
end;

function AnySlotEligible(var x: Machine): boolean;
begin
  return exists k: Slot do SlotEligible(x, k) end;
end;

function FreeMiss(var x: Machine): boolean;
begin
  return exists k: Miss do x.miss[k].state = M_FREE end;
end;

-- idle records

procedure ClearRequest(i: Id);
begin
  undefine m.request[i];
  m.request[i].state := R_FREE;
end;

procedure ClearSlot(k: Slot);
begin
  undefine m.slot[k];
  m.slot[k].state := S_EMPTY;
end;

procedure ClearMiss(k: Miss);
begin
  undefine m.miss[k];
  m.miss[k].state := M_FREE;
end;

procedure ClearL1(k: Miss);
begin
  undefine m.l1[k];
  m.l1[k].state := L_IDLE;
end;

procedure ClearDecoder();
begin
  undefine m.decoder;
  m.decoder.state := D_IDLE;
end;

procedure ClearEncoded();
begin
  undefine m.encoded;
  m.encoded.valid := false;
end;

procedure ClearTagWrite();
begin
  undefine m.tag_write;
  m.tag_write.valid := false;
end;

procedure ClearHit();
begin
  undefine m.hit;
  m.hit.valid := false;
end;

procedure ClearCurrent();
begin
  undefine m.current;
  m.current.valid := false;
end;

procedure ClearIndexStage();
begin
  undefine m.index_stage;
  m.index_stage.valid := false;
end;

procedure ClearVertexStage();
begin
  undefine m.vertex_stage;
  m.vertex_stage.valid := false;
end;

procedure ClearFillRegister();
begin
  undefine m.fill_register;
  m.fill_register.valid := false;
end;

procedure ClearRequestRegister();
begin
  undefine m.request_register;
  m.request_register.valid := false;
end;

procedure ClearFill();
begin
  m.fill_active := false;
  undefine m.fill_miss;
  undefine m.fill_next;
end;

procedure ClearOutput();
begin
  m.output_busy := false;
  undefine m.output_id;
end;

-- core reset: flops clear, RAM contents stay

procedure CoreReset();
begin
  for i: Id do
    ClearRequest(i);
  end;
  ClearRequestRegister();
  m.request_ready := false;
  ClearEncoded();
  for k: Slot do
    ClearSlot(k);
  end;
  if !RESET_CLEARS_FLAGS & m.tag_write.valid then
    m.way[m.tag_write.way].tag := m.tag_write.block;
  end;
  for w: Way do
    if RESET_CLEARS_FLAGS then
      m.way[w].valid := false;
      m.way[w].pending := false;
    end;
    if !m.way[w].valid & !m.way[w].pending then
      undefine m.way[w].tag;
      undefine m.way[w].half0;
      undefine m.way[w].half1;
    end;
  end;
  m.way_lru := 0;
  ClearTagWrite();
  for k: Miss do
    ClearMiss(k);
    ClearL1(k);
  end;
  ClearFill();
  ClearFillRegister();
  ClearDecoder();
  undefine m.decode_queue;
  m.decode_queued := 0;
  ClearHit();
  ClearCurrent();
  ClearIndexStage();
  ClearVertexStage();
  m.hold_store := false;
  ClearOutput();
  m.stall := 0;
end;

-- triangle port

procedure Emit(i: Id; t: Triangle; var data: Block);
begin
  assert m.request[i].state = R_ASSEMBLY "triangle for a request that assembly does not hold";
  assert SameBlock(data, m.request[i].block) "request returned triangles of another block";
  assert t = m.request[i].expected "triangles of a request out of order";
  if m.output_busy then
    assert m.output_id = i "beats of two requests interleave";
  end;
  if t = m.request[i].count - 1 then
    ClearRequest(i);
    ClearOutput();
  else
    m.request[i].expected := t + 1;
    m.output_busy := true;
    m.output_id := i;
  end;
end;

-- one core_clk cycle
-- o holds the registers at the start of the cycle, m receives their next values

procedure Cycle(send: boolean; id: Id; var block: Block; count: Count; fill: 0..MISSES;
                victim: Slot);
var
  o: Machine;
  fill_write: boolean;
  k: Miss;
  w: Way;
  s: Slot;
  x: Id;
  b: Block;
  found: boolean;
  hit_taken: boolean;
  last_issued: boolean;
  eligible0: boolean;
  eligible1: boolean;
  lookup_count: 0..REQUESTS;
  retry_pick: Id;
  dispatch_pick: Id;
  progress: boolean;
begin
  o := m;
  progress := fill > 0;
  retry_pick := FirstRetry(o);
  dispatch_pick := FirstDispatchable(o);

  -- fill register to the encoded banks
  fill_write := o.fill_register.valid;
  if fill_write then
    k := o.fill_register.miss;
    assert o.miss[k].state = M_OUT "fill write without a miss register";
    w := o.miss[k].way;
    if o.fill_register.beat = 0 | o.fill_register.beat = 2 then
      if o.fill_register.beat = 0 then
        undefine m.way[w].half0;
      else
        undefine m.way[w].half1;
      end;
    else
      if o.fill_register.beat = 1 then
        m.way[w].half0 := o.fill_register.block;
      else
        m.way[w].half1 := o.fill_register.block;
      end;
    end;
    if o.fill_register.beat = 3 then
      m.way[w].valid := true;
      m.way[w].pending := false;
      s := o.miss[k].slot;
      m.slot[s].state := S_QUEUED;
      m.slot[s].way := w;
      undefine m.slot[s].miss;
      Enqueue(s);
      ClearMiss(k);
    end;
  end;
  ClearFillRegister();

  -- fill port
  if fill > 0 then
    k := fill - 1;
    if !o.fill_active then
      if o.miss[k].state != M_OUT | o.l1[k].beat != 0 then
        error "fill beat for a miss register that expects none";
      end;
      m.fill_active := true;
      m.fill_miss := k;
      m.fill_next := 1;
    else
      if o.fill_miss != k then
        error "fill beat of another id inside a fill";
      end;
      if o.l1[k].beat != o.fill_next then
        error "fill beat out of order";
      end;
      if o.fill_next = 3 then
        ClearFill();
      else
        m.fill_next := o.fill_next + 1;
      end;
    end;
    m.fill_register.valid := true;
    m.fill_register.miss := k;
    m.fill_register.beat := o.l1[k].beat;
    m.fill_register.block := o.l1[k].block;
    if o.l1[k].beat = 3 then
      ClearL1(k);
    else
      m.l1[k].state := L_SENDING;
      m.l1[k].beat := o.l1[k].beat + 1;
    end;
  end;
  for j: Miss do
    if o.l1[j].state = L_ASKED then
      m.l1[j].state := L_WAIT;
    end;
  end;

  -- decoder
  switch o.decoder.state
  case D_IDLE:
    if o.decode_queued > 0 then
      s := o.decode_queue[0];
      Dequeue();
      assert o.slot[s].state = S_QUEUED "decode queue names a slot that is not queued";
      m.decoder.state := D_READ0;
      m.decoder.slot := s;
      m.decoder.way := o.slot[s].way;
      m.slot[s].state := S_RUNNING;
    end;
  case D_READ0:
    cover "a fill write holds off a decoder read" fill_write;
    if !fill_write then
      CopyBlock(m.decoder.half0, o.way[o.decoder.way].half0);
      m.decoder.state := D_READ1;
    end;
  case D_READ1:
    if !fill_write then
      CopyBlock(m.decoder.half1, o.way[o.decoder.way].half1);
      m.decoder.state := D_WAIT_STORE;
    end;
  case D_WAIT_STORE:
    if !o.hold_store then
      cover "the store is asked for with assembly reads in flight"
        o.current.valid | o.index_stage.valid;
      m.decoder.state := D_LEAD1;
    end;
  case D_LEAD1:
    m.decoder.state := D_LEAD2;
  case D_LEAD2:
    m.decoder.state := D_WRITE1;
  case D_WRITE1:
    undefine m.slot[o.decoder.slot].data;
    m.decoder.state := D_WRITE2;
  case D_WRITE2:
    if SameBlock(o.decoder.half0, o.decoder.half1) then
      m.slot[o.decoder.slot].data := o.decoder.half0;
    else
      undefine m.slot[o.decoder.slot].data;
    end;
    m.decoder.state := D_DONE;
  case D_DONE:
    s := o.decoder.slot;
    assert o.slot[s].state = S_RUNNING "decode done for a slot that is not decoding";
    m.slot[s].state := S_DECODED;
    undefine m.slot[s].way;
    ClearDecoder();
  end;

  if m.decoder.state != o.decoder.state then
    progress := true;
  end;

  -- assembly: output, vertex read, index read
  if o.vertex_stage.valid then
    progress := true;
    Emit(o.vertex_stage.id, o.vertex_stage.triangle, o.vertex_stage.data);
  end;

  ClearVertexStage();
  if o.index_stage.valid then
    if StoreWrite(o) then
      error "vertex read in a decode write cycle";
    end;
    m.vertex_stage.valid := true;
    m.vertex_stage.id := o.index_stage.id;
    m.vertex_stage.triangle := o.index_stage.triangle;
    if SameBlock(o.index_stage.data, o.slot[o.index_stage.slot].data) then
      m.vertex_stage.data := o.index_stage.data;
    else
      undefine m.vertex_stage.data;
    end;
  end;

  ClearIndexStage();
  last_issued := false;
  if o.current.valid & (!StoreRequest(o) | !ASSEMBLY_YIELDS_STORE) then
    if StoreWrite(o) then
      error "index read in a decode write cycle";
    end;
    progress := true;
    m.index_stage.valid := true;
    m.index_stage.id := o.current.id;
    m.index_stage.slot := o.current.slot;
    m.index_stage.triangle := o.current.next;
    CopyBlock(m.index_stage.data, o.slot[o.current.slot].data);
    if o.current.next = o.request[o.current.id].count - 1 then
      last_issued := true;
      ClearCurrent();
      m.hold_store := false;
    else
      m.current.next := o.current.next + 1;
    end;
  end;

  hit_taken := false;
  if (!o.current.valid | last_issued) & o.hit.valid then
    m.current.valid := true;
    m.current.id := o.hit.id;
    m.current.slot := o.hit.slot;
    m.current.next := 0;
    m.request[o.hit.id].state := R_ASSEMBLY;
    ClearHit();
    hit_taken := true;
  end;

  if o.decoder.state = D_WRITE2 & m.current.valid then
    m.hold_store := true;
  end;

  -- tag RAM write, one cycle after the miss decision
  if o.tag_write.valid then
    m.way[o.tag_write.way].tag := o.tag_write.block;
    ClearTagWrite();
  end;

  -- encoded compare
  ClearEncoded();
  if o.encoded.valid then
    x := o.encoded.id;
    s := o.encoded.slot;
    b := o.request[x].block;
    found := false;
    for v: Way do
      if !found & (o.way[v].valid | o.way[v].pending) then
        if TAG_WRITE_FORWARD & o.tag_write.valid & o.tag_write.way = v then
          found := o.tag_write.block = b;
        else
          found := SameBlock(o.encoded.tags[v], b);
        end;
        if found then
          w := v;
        end;
      end;
    end;
    if found & o.way[w].valid then
      m.slot[s].state := S_QUEUED;
      m.slot[s].way := w;
      Enqueue(s);
      m.request[x].state := R_WAIT_SLOT;
      m.request[x].slot := s;
      m.way_lru := 1 - w;
    elsif found then
      -- a block being filled already has its decoding slot, so this is a stale tag or lost flag
      error "a request with a new slot found its block fill-pending";
    else
      eligible0 := WayEligible(o, 0);
      eligible1 := WayEligible(o, 1);
      if (eligible0 | eligible1) & FreeMiss(o) then
        if eligible0 & eligible1 then
          w := o.way_lru;
        elsif eligible0 then
          w := 0;
        else
          w := 1;
        end;
        found := false;
        for j: Miss do
          if !found & o.miss[j].state = M_FREE then
            k := j;
            found := true;
          end;
        end;
        m.way[w].valid := false;
        m.way[w].pending := true;
        undefine m.way[w].half0;
        undefine m.way[w].half1;
        m.tag_write.valid := true;
        m.tag_write.way := w;
        m.tag_write.block := b;
        m.miss[k].state := M_OUT;
        m.miss[k].way := w;
        m.miss[k].slot := s;
        m.l1[k].state := L_ASKED;
        m.l1[k].block := b;
        m.l1[k].beat := 0;
        m.slot[s].state := S_FILL_WAIT;
        m.slot[s].miss := k;
        m.way_lru := 1 - w;
        m.request[x].state := R_WAIT_SLOT;
        m.request[x].slot := s;
      else
        cover "a miss waits for a way" FreeMiss(o);
        m.request[x].state := R_RETRY_ENCODED;
        m.request[x].slot := s;
      end;
    end;
    if m.request[x].state != R_RETRY_ENCODED then
      progress := true;
    end;
  end;

  -- pending entry to the hit register
  if (!o.hit.valid | hit_taken) & AnyDispatchable(o) then
    x := dispatch_pick;
    assert Dispatchable(o, x) "dispatch pick";
    m.hit.valid := true;
    m.hit.id := x;
    m.hit.slot := o.request[x].slot;
    m.request[x].state := R_HIT;
    progress := true;
  end;

  -- decoded compare and tag read, a retry rereads only the tags
  if o.request_register.valid & !o.tag_write.valid then
    x := o.request_register.id;
    b := o.request[x].block;
    progress := true;
    ClearRequestRegister();
    found := false;
    for j: Slot do
      if !found & o.slot[j].state != S_EMPTY then
        if o.slot[j].block = b then
          s := j;
          found := true;
        end;
      end;
    end;
    if found then
      m.request[x].slot := s;
      cover "a hit waits behind a dispatched pending entry"
        o.slot[s].state = S_DECODED & m.hit.valid & !o.hit.valid;
      if o.slot[s].state = S_DECODED & !m.hit.valid then
        m.hit.valid := true;
        m.hit.id := x;
        m.hit.slot := s;
        m.request[x].state := R_HIT;
      else
        m.request[x].state := R_WAIT_SLOT;
      end;
    else
      if !AnySlotEligible(o) then
        error "no slot can be replaced";
      end;
      s := victim;
      assert SlotEligible(o, s) "slot victim pick";
      m.slot[s].state := S_ALLOCATED;
      m.slot[s].block := b;
      undefine m.slot[s].data;
      undefine m.slot[s].way;
      undefine m.slot[s].miss;
      m.encoded.valid := true;
      m.encoded.id := x;
      m.encoded.slot := s;
      for v: Way do
        CopyBlock(m.encoded.tags[v], o.way[v].tag);
      end;
      m.request[x].state := R_ENCODED;
      m.request[x].slot := s;
    end;
  elsif LookupStageFree(o) & AnyRetry(o) & PENDING_MISS_RETRIES then
    x := retry_pick;
    assert IsRetry(o.request[x].state) "retry pick";
    m.encoded.valid := true;
    m.encoded.id := x;
    m.encoded.slot := o.request[x].slot;
    for v: Way do
      CopyBlock(m.encoded.tags[v], o.way[v].tag);
    end;
    m.request[x].state := R_ENCODED;
  end;

  -- request port
  if send then
    assert o.request_ready "request without req_ready";
    if m.request_register.valid then
      error "request register overwritten";
    end;
    m.request_register.valid := true;
    m.request_register.id := id;
    m.request[id].state := R_REGISTER;
    m.request[id].block := block;
    m.request[id].count := count;
    m.request[id].expected := 0;
  end;

  -- bounded progress: with work outstanding and L1 owing nothing, something must move
  if progress | !(exists i: Id do m.request[i].state != R_FREE end)
     | (exists j: Miss do m.l1[j].state != L_IDLE end) then
    m.stall := 0;
  else
    assert o.stall + 1 < STALL_LIMIT "requests outstanding and nothing moves";
    m.stall := o.stall + 1;
  end;

  -- registered req_ready
  lookup_count := 0;
  for i: Id do
    if InLookup(m.request[i].state) then
      lookup_count := lookup_count + 1;
    end;
  end;
  m.request_ready := lookup_count < PENDING & !AnyRetry(m) & !m.tag_write.valid;
end;

-- power-up: tag RAMs and banks hold no block

startstate "power-up"
begin
  undefine m;
  for w: Way do
    m.way[w].valid := false;
    m.way[w].pending := false;
  end;
  m.tag_write.valid := false;
  CoreReset();
end;

-- cycles

function FillAllowed(fill: 0..MISSES): boolean;
begin
  if fill = 0 then
    return true;
  end;
  return (m.l1[fill - 1].state = L_WAIT & !FillSending(m)) | m.l1[fill - 1].state = L_SENDING;
end;

function VictimAllowed(victim: Slot): boolean;
begin
  return !AnySlotEligible(m) | SlotEligible(m, victim);
end;

ruleset fill: 0..MISSES; victim: Slot do
  rule "cycle without request"
    FillAllowed(fill) & VictimAllowed(victim)
  ==>
  var
    none: Block;
  begin
    undefine none;
    Cycle(false, 0, none, 1, fill, victim);
  end;
end;

ruleset id: Id; block: Block; count: Count; fill: 0..MISSES; victim: Slot do
  rule "cycle with request"
    m.request_ready & m.request[id].state = R_FREE & FillAllowed(fill) & VictimAllowed(victim)
  ==>
  var
    chosen: Block;
  begin
    chosen := block;
    Cycle(true, id, chosen, count, fill, victim);
  end;
end;

-- asynchronous events

rule "core reset"
begin
  cover "a core reset with a miss outstanding" exists k: Miss do m.miss[k].state = M_OUT end;
  CoreReset();
end;

-- ownership

invariant "a slot named by a request holds that request's block"
  forall i: Id do
    (m.request[i].state = R_ENCODED | m.request[i].state = R_WAIT_SLOT
     | m.request[i].state = R_RETRY_ENCODED | m.request[i].state = R_HIT)
    ->
    (m.slot[m.request[i].slot].state != S_EMPTY
     & m.slot[m.request[i].slot].block = m.request[i].block)
  end;

invariant "assembly's slot holds its request's block"
  m.current.valid ->
    (m.slot[m.current.slot].state = S_DECODED
     & m.slot[m.current.slot].block = m.request[m.current.id].block);

invariant "a decode names a way holding the slot's block"
  forall k: Slot do
    (m.slot[k].state = S_QUEUED | m.slot[k].state = S_RUNNING)
    ->
    (m.way[m.slot[k].way].valid & !m.way[m.slot[k].way].pending
     & m.way[m.slot[k].way].tag = m.slot[k].block)
  end;

invariant "a miss register names a fill-pending way of its block"
  forall k: Miss do
    m.miss[k].state = M_OUT
    ->
    (m.way[m.miss[k].way].pending
     & m.slot[m.miss[k].slot].state = S_FILL_WAIT
     & m.slot[m.miss[k].slot].miss = k
     & ((m.l1[k].state != L_IDLE & m.l1[k].block = m.slot[m.miss[k].slot].block)
        | (m.fill_register.valid & m.fill_register.miss = k & m.fill_register.beat = 3)))
  end;

invariant "a block has at most one slot"
  forall j: Slot do forall k: Slot do
    (j != k & m.slot[j].state != S_EMPTY & m.slot[k].state != S_EMPTY)
    -> m.slot[j].block != m.slot[k].block
  end end;

invariant "a block is in at most one way"
  (m.way[0].valid | m.way[0].pending) & (m.way[1].valid | m.way[1].pending)
  & !(m.tag_write.valid)
  -> m.way[0].tag != m.way[1].tag;

-- data

invariant "a decoded slot holds its own block"
  forall k: Slot do
    m.slot[k].state = S_DECODED -> SameBlock(m.slot[k].data, m.slot[k].block)
  end;
