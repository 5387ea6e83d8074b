const
  BLOCKS: 3;
  SLOTS: 4;
  MISSES: 1;
  ENTRIES: 3;
  REQUESTS: 3;
  STALL_LIMIT: 8;

  -- fix taken after a counterexample (false gives the rule as first written)
  TAG_WRITE_FORWARD: true;

  -- forwarding of the retimed lookup (false drops one path)
  SLOT_WRITE_FORWARD: true;
  VICTIM_STAND_IN: true;
  DECISION_FORWARD: true;

  -- rules of the specification (false seeds the fault the rule prevents)
  WAY_VICTIM_UNNAMED: true;
  PENDING_MISS_RETRIES: true;
  RESET_CLEARS_FLAGS: true;

type
  Block: scalarset(BLOCKS);
  Id: 0..REQUESTS-1;
  Slot: scalarset(SLOTS);
  Way: 0..1;
  Miss: 0..MISSES-1;
  Count: 1..2;
  Triangle: 0..1;
  Beat: 0..3;

  -- R_LOOKUP to R_WAIT_SLOT are the states of a pending entry
  RequestState: enum {
    R_FREE, R_REGISTER,
    R_LOOKUP, R_LOOKING, R_PARKED, R_WAIT_FILL, R_DECODE_READY, R_DECODE_ISSUED, R_WAIT_SLOT,
    R_HIT, R_ASSEMBLY
  };

  SlotState: enum { S_INVALID, S_DECODING, S_DECODED };

  DecoderState: enum { D_IDLE, D_READ0, D_READ1, D_WRITE1, D_WRITE2 };

  L1State: enum { L_IDLE, L_WAIT, L_SENDING };

  Request: record
    state: RequestState;
    block: Block;
    count: Count;
    expected: Triangle;
    slot: Slot;
    slot_decoded: boolean;
    way: Way;
  end;

  SlotEntry: record
    state: SlotState;
    block: Block;
    data: Block;
  end;

  SlotMark: record
    valid: boolean;
    slot: Slot;
  end;

  Allocation: record
    valid: boolean;
    slot: Slot;
    block: Block;
  end;

  Pick: record
    valid: boolean;
    id: Id;
  end;

  HitRegister: record
    valid: boolean;
    id: Id;
    slot: Slot;
  end;

  DecodeCommand: record
    valid: boolean;
    slot: Slot;
    way: Way;
  end;

  LookupStage: record
    valid: boolean;
    id: Id;
    tags: array [Way] of Block;
  end;

  DecisionStage: record
    valid: boolean;
    id: Id;
    tag_equal: array [Way] of boolean;
    ahead_tag_equal: boolean;
    valid_ways: array [Way] of boolean;
    pending: array [Way] of boolean;
    evict: Way;
    locked: array [Way] of boolean;
    filled: boolean;
    filled_way: Way;
  end;

  Ahead: record
    decided: boolean;
    way: Way;
  end;

  TagWrite: record
    valid: boolean;
    way: Way;
    block: Block;
  end;

  WayEntry: record
    valid: boolean;
    pending: boolean;
    tag: Block;
    half0: Block;
    half1: Block;
  end;

  MissRegister: record
    busy: boolean;
    way: Way;
    block: Block;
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

  Machine: record
    request: array [Id] of Request;
    request_register: Pick;
    req_ready: boolean;

    slot: array [Slot] of SlotEntry;
    allocation: Allocation;
    named_before: array [Slot] of boolean;
    last_match: SlotMark;
    victims: array [Slot] of boolean;
    last_request: SlotMark;

    candidate: Pick;
    retry: Pick;
    decode_candidate: Pick;
    decode: DecodeCommand;
    release_ways: boolean;
    hit: HitRegister;

    lookup: LookupStage;
    decision: DecisionStage;
    ahead: Ahead;
    tag_write: TagWrite;
    way: array [Way] of WayEntry;
    evict_way: Way;
    miss: array [Miss] of MissRegister;
    l1: array [Miss] of L1Entry;
    fill_active: boolean;
    fill_miss: Miss;
    fill_next: Beat;
    fill_register: FillRegister;

    decoder: Decoder;
    done: SlotMark;

    current: Current;
    read_stage: ReadStage;
    output_busy: boolean;
    output_id: Id;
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

function InEntry(state: RequestState): boolean;
begin
  return state = R_LOOKUP | state = R_LOOKING | state = R_PARKED | state = R_WAIT_FILL
       | state = R_DECODE_READY | state = R_DECODE_ISSUED | state = R_WAIT_SLOT;
end;

function Locks(state: RequestState): boolean;
begin
  return state = R_WAIT_FILL | state = R_DECODE_READY | state = R_DECODE_ISSUED;
end;

function EntryReady(var x: Machine; i: Id): boolean;
begin
  return (x.request[i].state = R_DECODE_ISSUED | x.request[i].state = R_WAIT_SLOT)
       & x.request[i].slot_decoded;
end;

function AllocationTarget(var x: Machine; k: Slot): boolean;
begin
  return x.allocation.valid & x.allocation.slot = k;
end;

-- decoded compare of the request register, with the slot written in this cycle forwarded
function SlotMatch(var x: Machine; k: Slot): boolean;
var
  b: Block;
begin
  if !x.request_register.valid then
    return false;
  end;
  b := x.request[x.request_register.id].block;
  if SLOT_WRITE_FORWARD then
    if AllocationTarget(x, k) then
      return x.allocation.block = b;
    end;
  end;
  return x.slot[k].state != S_INVALID & x.slot[k].block = b;
end;

function AnyMatch(var x: Machine): boolean;
begin
  return exists k: Slot do SlotMatch(x, k) end;
end;

function Allocates(var x: Machine): boolean;
begin
  return x.request_register.valid & !AnyMatch(x);
end;

-- slots named by an entry, the hit register or assembly
function Named(var x: Machine; k: Slot): boolean;
begin
  if exists i: Id do InEntry(x.request[i].state) & x.request[i].slot = k end then
    return true;
  end;
  if x.hit.valid & x.hit.slot = k then
    return true;
  end;
  if x.current.valid then
    return x.current.slot = k;
  end;
  if x.read_stage.valid then
    return x.read_stage.slot = k;
  end;
  return false;
end;

-- registered victim candidates: not decoding, not named in the cycle before, not the
-- slot of the request of the cycle before
function Available(var x: Machine; k: Slot): boolean;
begin
  if x.slot[k].state = S_DECODING then
    return false;
  end;
  if x.named_before[k] then
    return false;
  end;
  if x.last_match.valid & x.last_match.slot = k then
    return false;
  end;
  return !AllocationTarget(x, k);
end;

function VictimAllowed(var x: Machine; k: Slot): boolean;
begin
  if !x.victims[k] then
    return false;
  end;
  if VICTIM_STAND_IN & x.last_request.valid & x.last_request.slot = k then
    return false;
  end;
  return true;
end;

function AnyVictim(var x: Machine): boolean;
begin
  return exists k: Slot do VictimAllowed(x, k) end;
end;

function FillSending(var x: Machine): boolean;
begin
  return exists k: Miss do x.l1[k].state = L_SENDING end;
end;

function EntryCount(var x: Machine): 0..REQUESTS;
var
  count: 0..REQUESTS;
begin
  count := 0;
  for i: Id do
    if InEntry(x.request[i].state) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- the block a slot holds, with the slot write of this cycle applied
function SlotHolds(var x: Machine; k: Slot; var b: Block): boolean;
begin
  if AllocationTarget(x, k) then
    return x.allocation.block = b;
  end;
  return x.slot[k].state != S_INVALID & x.slot[k].block = b;
end;

-- oldest-first picks, with the lowest id standing for the oldest entry

function PickRetry(var x: Machine; skip: Pick): Pick;
var
  p: Pick;
begin
  undefine p;
  p.valid := false;
  for i: Id do
    if !p.valid & x.request[i].state = R_LOOKUP & !(skip.valid & skip.id = i) then
      p.valid := true;
      p.id := i;
    end;
  end;
  return p;
end;

function PickDecode(var x: Machine; skip: Pick): Pick;
var
  p: Pick;
begin
  undefine p;
  p.valid := false;
  for i: Id do
    if !p.valid & x.request[i].state = R_DECODE_READY & !(skip.valid & skip.id = i) then
      p.valid := true;
      p.id := i;
    end;
  end;
  return p;
end;

function PickReady(var x: Machine; skip: Pick): Pick;
var
  p: Pick;
begin
  undefine p;
  p.valid := false;
  for i: Id do
    if !p.valid & EntryReady(x, i) & !(skip.valid & skip.id = i) then
      p.valid := true;
      p.id := i;
    end;
  end;
  return p;
end;

-- idle records

procedure ClearRequest(i: Id);
begin
  undefine m.request[i];
  m.request[i].state := R_FREE;
end;

procedure ClearPick(var p: Pick);
begin
  undefine p;
  p.valid := false;
end;

procedure ClearMark(var p: SlotMark);
begin
  undefine p;
  p.valid := false;
end;

procedure ClearAllocation();
begin
  undefine m.allocation;
  m.allocation.valid := false;
end;

procedure ClearHit();
begin
  undefine m.hit;
  m.hit.valid := false;
end;

procedure ClearDecode();
begin
  undefine m.decode;
  m.decode.valid := false;
end;

procedure ClearLookup();
begin
  undefine m.lookup;
  m.lookup.valid := false;
end;

procedure ClearDecision();
begin
  undefine m.decision;
  m.decision.valid := false;
end;

procedure ClearAhead();
begin
  undefine m.ahead;
  m.ahead.decided := false;
end;

procedure ClearTagWrite();
begin
  undefine m.tag_write;
  m.tag_write.valid := false;
end;

procedure ClearSlot(k: Slot);
begin
  undefine m.slot[k];
  m.slot[k].state := S_INVALID;
end;

procedure ClearMiss(k: Miss);
begin
  undefine m.miss[k];
  m.miss[k].busy := false;
end;

procedure ClearL1(k: Miss);
begin
  undefine m.l1[k];
  m.l1[k].state := L_IDLE;
end;

procedure ClearFill();
begin
  m.fill_active := false;
  undefine m.fill_miss;
  undefine m.fill_next;
end;

procedure ClearFillRegister();
begin
  undefine m.fill_register;
  m.fill_register.valid := false;
end;

procedure ClearDecoder();
begin
  undefine m.decoder;
  m.decoder.state := D_IDLE;
end;

procedure ClearCurrent();
begin
  undefine m.current;
  m.current.valid := false;
end;

procedure ClearReadStage();
begin
  undefine m.read_stage;
  m.read_stage.valid := false;
end;

procedure ClearOutput();
begin
  m.output_busy := false;
  undefine m.output_id;
end;

-- a request leaves the pending buffer: fields of the entry are idle again
procedure LeaveEntry(i: Id; state: RequestState);
begin
  m.request[i].state := state;
  undefine m.request[i].slot_decoded;
  undefine m.request[i].way;
end;

-- core reset: flops clear, RAM contents stay

procedure CoreReset();
begin
  for i: Id do
    ClearRequest(i);
  end;
  ClearPick(m.request_register);
  m.req_ready := false;
  for k: Slot do
    ClearSlot(k);
    m.named_before[k] := false;
    m.victims[k] := false;
  end;
  ClearAllocation();
  ClearMark(m.last_match);
  ClearMark(m.last_request);
  ClearPick(m.candidate);
  ClearPick(m.retry);
  ClearPick(m.decode_candidate);
  ClearDecode();
  m.release_ways := false;
  ClearHit();
  ClearLookup();
  ClearDecision();
  ClearAhead();
  if !RESET_CLEARS_FLAGS & m.tag_write.valid then
    m.way[m.tag_write.way].tag := m.tag_write.block;
  end;
  ClearTagWrite();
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
  m.evict_way := 0;
  for k: Miss do
    ClearMiss(k);
    ClearL1(k);
  end;
  ClearFill();
  ClearFillRegister();
  ClearDecoder();
  ClearMark(m.done);
  ClearCurrent();
  ClearReadStage();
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
                var victim: Slot);
var
  o: Machine;
  progress: boolean;
  fill_write: boolean;
  fill_last: boolean;
  fill_way: Way;
  k: Miss;
  w: Way;
  s: Slot;
  x: Id;
  d: Id;
  b: Block;
  found: boolean;
  any_match: boolean;
  allocate: boolean;
  direct: boolean;
  hit_ready: boolean;
  hit_load: boolean;
  dispatch: boolean;
  grant: boolean;
  retry: boolean;
  read_issued: boolean;
  insert_slot: Slot;
  decode_ready: boolean;
  decode_load: boolean;
  forward: boolean;
  tag_match: array [Way] of boolean;
  match: array [Way] of boolean;
  eligible: array [Way] of boolean;
  valid_ways: array [Way] of boolean;
  pending: array [Way] of boolean;
  locked: array [Way] of boolean;
  evict: Way;
  lookup_hit: boolean;
  lookup_allocate: boolean;
  lookup_way: Way;
  miss_free: boolean;
  none: Pick;
  bound: 0..REQUESTS + 2;
begin
  o := m;
  progress := fill > 0;
  ClearPick(none);

  -- fill register to the encoded banks
  fill_write := o.fill_register.valid;
  fill_last := false;
  if fill_write then
    k := o.fill_register.miss;
    assert o.miss[k].busy "fill write without a miss register";
    fill_way := o.miss[k].way;
    switch o.fill_register.beat
    case 0:
      undefine m.way[fill_way].half0;
    case 1:
      m.way[fill_way].half0 := o.fill_register.block;
    case 2:
      undefine m.way[fill_way].half1;
    case 3:
      m.way[fill_way].half1 := o.fill_register.block;
      fill_last := true;
      m.way[fill_way].pending := false;
      ClearMiss(k);
    end;
  end;
  ClearFillRegister();

  -- fill port
  if fill > 0 then
    k := fill - 1;
    if !o.fill_active then
      if !o.miss[k].busy | o.l1[k].beat != 0 then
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

  -- decode done, a cycle after the last write
  ClearMark(m.done);
  if o.done.valid then
    s := o.done.slot;
    assert o.slot[s].state = S_DECODING "decode done for a slot that is not decoding";
    progress := true;
    if !AllocationTarget(o, s) then
      m.slot[s].state := S_DECODED;
    end;
    for i: Id do
      if InEntry(o.request[i].state) & o.request[i].slot = s then
        m.request[i].slot_decoded := true;
      end;
    end;
  end;

  -- decoder
  decode_ready := o.decoder.state = D_IDLE | o.decoder.state = D_WRITE2;
  switch o.decoder.state
  case D_IDLE:
  case D_READ0:
    cover "a fill write holds off a decoder read" fill_write;
    if !fill_write then
      CopyBlock(m.decoder.half0, o.way[o.decoder.way].half0);
      m.decoder.state := D_READ1;
    end;
  case D_READ1:
    if !fill_write then
      CopyBlock(m.decoder.half1, o.way[o.decoder.way].half1);
      m.decoder.state := D_WRITE1;
    end;
  case D_WRITE1:
    undefine m.slot[o.decoder.slot].data;
    m.decoder.state := D_WRITE2;
  case D_WRITE2:
    if SameBlock(o.decoder.half0, o.decoder.half1) then
      m.slot[o.decoder.slot].data := o.decoder.half0;
    else
      undefine m.slot[o.decoder.slot].data;
    end;
    m.done.valid := true;
    m.done.slot := o.decoder.slot;
    ClearDecoder();
  end;
  if o.decode.valid & decode_ready then
    m.decoder.state := D_READ0;
    m.decoder.slot := o.decode.slot;
    m.decoder.way := o.decode.way;
    undefine m.decoder.half0;
    undefine m.decoder.half1;
  end;
  if m.decoder.state != o.decoder.state then
    progress := true;
  end;

  -- decode command from the candidate chosen a cycle ahead
  decode_load := (!o.decode.valid | decode_ready) & o.decode_candidate.valid;
  if decode_load then
    d := o.decode_candidate.id;
    assert o.request[d].state = R_DECODE_READY "decode candidate not ready";
    m.decode.valid := true;
    m.decode.slot := o.request[d].slot;
    m.decode.way := o.request[d].way;
    m.request[d].state := R_DECODE_ISSUED;
    progress := true;
    m.decode_candidate := PickDecode(o, o.decode_candidate);
  else
    if decode_ready then
      ClearDecode();
    end;
    if o.decode_candidate.valid then
      m.decode_candidate := o.decode_candidate;
    else
      m.decode_candidate := PickDecode(o, none);
    end;
  end;

  -- assembly: the vertex read of the last issue, the index read, hit taken
  if o.read_stage.valid then
    progress := true;
    if SameBlock(o.read_stage.data, o.slot[o.read_stage.slot].data) then
      b := o.read_stage.data;
    else
      undefine b;
    end;
    Emit(o.read_stage.id, o.read_stage.triangle, b);
  end;

  ClearReadStage();
  hit_ready := true;
  if o.current.valid then
    progress := true;
    m.read_stage.valid := true;
    m.read_stage.id := o.current.id;
    m.read_stage.slot := o.current.slot;
    m.read_stage.triangle := o.current.next;
    CopyBlock(m.read_stage.data, o.slot[o.current.slot].data);
    if o.current.next = o.request[o.current.id].count - 1 then
      ClearCurrent();
    else
      m.current.next := o.current.next + 1;
      hit_ready := false;
    end;
  end;

  if o.hit.valid & hit_ready then
    progress := true;
    x := o.hit.id;
    m.request[x].state := R_ASSEMBLY;
    if o.current.valid then
      m.current.valid := true;
      m.current.id := x;
      m.current.slot := o.hit.slot;
      m.current.next := 0;
    else
      -- the first index read goes out in the cycle the hit is taken
      m.read_stage.valid := true;
      m.read_stage.id := x;
      m.read_stage.slot := o.hit.slot;
      m.read_stage.triangle := 0;
      CopyBlock(m.read_stage.data, o.slot[o.hit.slot].data);
      if o.request[x].count > 1 then
        m.current.valid := true;
        m.current.id := x;
        m.current.slot := o.hit.slot;
        m.current.next := 1;
      end;
    end;
  end;

  -- decoded compare of the request register
  any_match := AnyMatch(o);
  allocate := Allocates(o);
  hit_load := !(o.hit.valid & !hit_ready);
  dispatch := hit_load & o.candidate.valid;
  direct := false;
  if o.request_register.valid then
    x := o.request_register.id;
    b := o.request[x].block;
    progress := true;
    if any_match then
      for j: Slot do
        if SlotMatch(o, j) then
          insert_slot := j;
        end;
      end;
      cover "a request matches the slot written in its cycle" AllocationTarget(o, insert_slot);
      direct := o.slot[insert_slot].state = S_DECODED & !AllocationTarget(o, insert_slot)
              & !o.candidate.valid & hit_load;
      cover "a hit waits behind a dispatch candidate"
        o.slot[insert_slot].state = S_DECODED & o.candidate.valid;
    else
      if !VictimAllowed(o, victim) then
        error "no slot can be replaced";
      end;
      cover "the victim stand-in is used" o.last_request.valid & o.victims[o.last_request.slot];
      insert_slot := victim;
    end;
  end;

  -- tag RAM read: a retry goes first, a new request reads before its compare is known
  grant := !o.tag_write.valid;
  retry := grant & o.retry.valid;
  read_issued := grant & !o.retry.valid & o.request_register.valid;
  ClearLookup();
  cover "a retry reads the tags" retry;
  if retry then
    d := o.retry.id;
    assert o.request[d].state = R_LOOKUP "retry candidate not waiting";
    m.lookup.valid := true;
    m.lookup.id := d;
    for v: Way do
      CopyBlock(m.lookup.tags[v], o.way[v].tag);
    end;
    m.request[d].state := R_LOOKING;
  elsif read_issued & allocate then
    m.lookup.valid := true;
    m.lookup.id := o.request_register.id;
    for v: Way do
      CopyBlock(m.lookup.tags[v], o.way[v].tag);
    end;
  end;
  if retry then
    m.retry := PickRetry(o, o.retry);
  elsif o.retry.valid then
    m.retry := o.retry;
  else
    m.retry := PickRetry(o, none);
  end;

  -- encoded compare, registered
  ClearDecision();
  if o.lookup.valid then
    d := o.lookup.id;
    b := o.request[d].block;
    m.decision.valid := true;
    m.decision.id := d;
    for v: Way do
      forward := TAG_WRITE_FORWARD & o.tag_write.valid & o.tag_write.way = v;
      if forward then
        cover "the compare forwards a tag write" true;
        m.decision.tag_equal[v] := o.tag_write.block = b;
      else
        m.decision.tag_equal[v] := SameBlock(o.lookup.tags[v], b);
      end;
      m.decision.valid_ways[v] := o.way[v].valid;
      m.decision.pending[v] := o.way[v].pending;
      if o.tag_write.valid & o.tag_write.way = v then
        m.decision.valid_ways[v] := true;
        m.decision.pending[v] := true;
      end;
      m.decision.locked[v] := exists i: Id do Locks(o.request[i].state) & o.request[i].way = v end;
    end;
    if o.ahead.decided then
      m.decision.evict := 1 - o.ahead.way;
    else
      m.decision.evict := o.evict_way;
    end;
    m.decision.filled := fill_last;
    if fill_last then
      m.decision.filled_way := fill_way;
    end;
    if o.decision.valid then
      m.decision.ahead_tag_equal := o.request[o.decision.id].block = b;
    else
      m.decision.ahead_tag_equal := false;
    end;
  end;

  -- way decision, with the decision ahead and its tag write added
  lookup_hit := false;
  lookup_allocate := false;
  if o.decision.valid then
    d := o.decision.id;
    b := o.request[d].block;
    assert o.request[d].state = R_LOOKING "decision for an entry that is not looking";
    for v: Way do
      valid_ways[v] := o.decision.valid_ways[v];
      pending[v] := o.decision.pending[v];
      locked[v] := o.decision.locked[v];
      tag_match[v] := o.decision.tag_equal[v];
      if DECISION_FORWARD & o.tag_write.valid & o.tag_write.way = v then
        valid_ways[v] := true;
        pending[v] := true;
        tag_match[v] := o.decision.ahead_tag_equal;
      end;
      if DECISION_FORWARD & o.ahead.decided & o.ahead.way = v then
        locked[v] := true;
      end;
      if o.decision.filled & o.decision.filled_way = v then
        pending[v] := false;
      end;
      match[v] := valid_ways[v] & tag_match[v];
      eligible[v] := !pending[v] & (!locked[v] | !WAY_VICTIM_UNNAMED);
    end;
    if DECISION_FORWARD & o.ahead.decided then
      evict := 1 - o.ahead.way;
    else
      evict := o.decision.evict;
    end;
    miss_free := exists j: Miss do !o.miss[j].busy end;

    if (match[0] & pending[0]) | (match[1] & pending[1]) then
      -- a block being filled already has its decoding slot, so this is a stale tag or lost flag
      error "a request with a new slot found its block fill-pending";
    end;
    lookup_hit := match[0] | match[1];
    lookup_allocate := !lookup_hit & (eligible[0] | eligible[1]) & miss_free;
    if lookup_hit then
      lookup_way := match[1] ? 1 : 0;
    elsif eligible[0] & eligible[1] then
      if !(valid_ways[0] & valid_ways[1]) then
        lookup_way := valid_ways[0] ? 1 : 0;
      else
        lookup_way := evict;
      end;
    else
      lookup_way := eligible[1] ? 1 : 0;
    end;

    if lookup_hit then
      m.request[d].state := R_DECODE_READY;
      m.request[d].way := lookup_way;
      progress := true;
    elsif lookup_allocate then
      found := false;
      for j: Miss do
        if !found & !o.miss[j].busy then
          k := j;
          found := true;
        end;
      end;
      m.miss[k].busy := true;
      m.miss[k].way := lookup_way;
      m.miss[k].block := b;
      m.l1[k].state := L_WAIT;
      m.l1[k].block := b;
      m.l1[k].beat := 0;
      m.request[d].state := R_WAIT_FILL;
      m.request[d].way := lookup_way;
      progress := true;
    else
      if o.release_ways & PENDING_MISS_RETRIES then
        m.request[d].state := R_LOOKUP;
      else
        m.request[d].state := R_PARKED;
      end;
    end;
  end;

  -- with fewer than three requests no miss waits for a way
  cover "a miss waits for a way"
    REQUESTS < 3 | (o.decision.valid & !lookup_hit & !lookup_allocate & miss_free);
  cover "a decision follows an allocation" o.decision.valid & o.tag_write.valid;

  -- set state and tag RAM, a cycle after the decision
  ClearTagWrite();
  if o.tag_write.valid then
    m.way[o.tag_write.way].valid := true;
    m.way[o.tag_write.way].pending := true;
    m.way[o.tag_write.way].tag := o.tag_write.block;
    undefine m.way[o.tag_write.way].half0;
    undefine m.way[o.tag_write.way].half1;
  end;
  if o.ahead.decided then
    m.evict_way := 1 - o.ahead.way;
  end;
  if fill_last then
    m.way[fill_way].pending := false;
  end;
  if lookup_allocate then
    m.tag_write.valid := true;
    m.tag_write.way := lookup_way;
    m.tag_write.block := b;
  end;
  ClearAhead();
  if lookup_hit | lookup_allocate then
    m.ahead.decided := true;
    m.ahead.way := lookup_way;
  end;

  -- pending entries: parked lookups released, fills done
  for i: Id do
    if o.request[i].state = R_PARKED & o.release_ways & PENDING_MISS_RETRIES then
      m.request[i].state := R_LOOKUP;
    end;
    if fill_last then
      if o.request[i].state = R_WAIT_FILL & o.request[i].way = fill_way then
        m.request[i].state := R_DECODE_READY;
      end;
    end;
  end;

  -- dispatch to the hit register, from the candidate chosen a cycle ahead
  if hit_load then
    ClearHit();
  end;
  if dispatch then
    d := o.candidate.id;
    assert EntryReady(o, d) "dispatch candidate not ready";
    m.hit.valid := true;
    m.hit.id := d;
    m.hit.slot := o.request[d].slot;
    LeaveEntry(d, R_HIT);
    progress := true;
  end;
  if !hit_load then
    if o.candidate.valid then
      m.candidate := o.candidate;
    else
      m.candidate := PickReady(o, none);
    end;
  elsif o.candidate.valid then
    m.candidate := PickReady(o, o.candidate);
  else
    m.candidate := PickReady(o, none);
  end;
  m.release_ways := fill_last;
  if dispatch then
    if Locks(o.request[o.candidate.id].state) then
      m.release_ways := true;
    end;
  end;

  -- the request register goes straight to the hit register or into a free entry
  if o.request_register.valid then
    x := o.request_register.id;
    m.request[x].slot := insert_slot;
    if direct then
      m.hit.valid := true;
      m.hit.id := x;
      m.hit.slot := insert_slot;
      m.request[x].state := R_HIT;
    else
      assert EntryCount(o) < ENTRIES "request with no free entry";
      if any_match then
        m.request[x].state := R_WAIT_SLOT;
        m.request[x].slot_decoded := (o.slot[insert_slot].state = S_DECODED & !AllocationTarget(o, insert_slot))
                                   | (o.done.valid & o.done.slot = insert_slot);
      else
        m.request[x].slot_decoded := false;
        if read_issued then
          m.request[x].state := R_LOOKING;
        else
          m.request[x].state := R_LOOKUP;
        end;
      end;
    end;
  end;

  -- slot written from the allocation register, a cycle after the compare
  if o.allocation.valid then
    s := o.allocation.slot;
    m.slot[s].state := S_DECODING;
    m.slot[s].block := o.allocation.block;
    undefine m.slot[s].data;
  end;
  ClearAllocation();
  if allocate then
    m.allocation.valid := true;
    m.allocation.slot := insert_slot;
    m.allocation.block := o.request[o.request_register.id].block;
  end;

  -- victim candidates for the next cycle
  for j: Slot do
    m.named_before[j] := Named(o, j);
    m.victims[j] := Available(o, j);
  end;
  ClearMark(m.last_match);
  ClearMark(m.last_request);
  if o.request_register.valid then
    if any_match then
      m.last_match.valid := true;
      m.last_match.slot := insert_slot;
    end;
    m.last_request.valid := true;
    m.last_request.slot := insert_slot;
  end;

  -- request port
  ClearPick(m.request_register);
  if send then
    assert o.req_ready "request without req_ready";
    m.request_register.valid := true;
    m.request_register.id := id;
    m.request[id].state := R_REGISTER;
    m.request[id].block := block;
    m.request[id].count := count;
    m.request[id].expected := 0;
  end;

  -- registered req_ready, counting the request register and one more request
  bound := EntryCount(o);
  if o.request_register.valid then
    bound := bound + 1;
  end;
  if o.req_ready then
    bound := bound + 1;
  end;
  m.req_ready := bound < ENTRIES | (bound < ENTRIES + 1 & o.candidate.valid & hit_load);

  -- bounded progress: with work outstanding and L1 owing nothing, something must move
  if progress | !(exists i: Id do m.request[i].state != R_FREE end)
     | (exists j: Miss do m.l1[j].state != L_IDLE end) then
    m.stall := 0;
  else
    assert o.stall + 1 < STALL_LIMIT "requests outstanding and nothing moves";
    m.stall := o.stall + 1;
  end;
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

function VictimChoice(var victim: Slot): boolean;
begin
  return Allocates(m) & (VictimAllowed(m, victim) | !AnyVictim(m));
end;

ruleset fill: 0..MISSES do
  rule "cycle"
    FillAllowed(fill) & !Allocates(m)
  ==>
  var
    none: Block;
    slot: Slot;
  begin
    undefine none;
    undefine slot;
    Cycle(false, 0, none, 1, fill, slot);
  end;
end;

ruleset fill: 0..MISSES; victim: Slot do
  rule "cycle with allocation"
    FillAllowed(fill) & VictimChoice(victim)
  ==>
  var
    none: Block;
    slot: Slot;
  begin
    undefine none;
    slot := victim;
    Cycle(false, 0, none, 1, fill, slot);
  end;
end;

ruleset id: Id; block: Block; count: Count; fill: 0..MISSES do
  rule "cycle with request"
    m.req_ready & m.request[id].state = R_FREE & FillAllowed(fill) & !Allocates(m)
  ==>
  var
    chosen: Block;
    slot: Slot;
  begin
    chosen := block;
    undefine slot;
    Cycle(true, id, chosen, count, fill, slot);
  end;
end;

ruleset id: Id; block: Block; count: Count; fill: 0..MISSES; victim: Slot do
  rule "cycle with request and allocation"
    m.req_ready & m.request[id].state = R_FREE & FillAllowed(fill) & VictimChoice(victim)
  ==>
  var
    chosen: Block;
    slot: Slot;
  begin
    chosen := block;
    slot := victim;
    Cycle(true, id, chosen, count, fill, slot);
  end;
end;

-- asynchronous events

rule "core reset"
begin
  cover "a core reset with a miss outstanding" exists k: Miss do m.miss[k].busy end;
  CoreReset();
end;

-- ownership

invariant "a slot named by a request holds that request's block"
  forall i: Id do
    (InEntry(m.request[i].state) | m.request[i].state = R_HIT)
    -> SlotHolds(m, m.request[i].slot, m.request[i].block)
  end;

invariant "assembly's slot holds its request's block"
  m.current.valid ->
    (m.slot[m.current.slot].state = S_DECODED
     & m.slot[m.current.slot].block = m.request[m.current.id].block);

invariant "a decode names a way holding the slot's block"
  forall i: Id do
    (m.request[i].state = R_DECODE_READY | m.request[i].state = R_DECODE_ISSUED)
    ->
    (m.way[m.request[i].way].valid & !m.way[m.request[i].way].pending
     & m.way[m.request[i].way].tag = m.request[i].block)
  end;

invariant "a fill names a way reserved for its block"
  forall i: Id do
    m.request[i].state = R_WAIT_FILL
    ->
    ((m.tag_write.valid & m.tag_write.way = m.request[i].way & m.tag_write.block = m.request[i].block)
     | (m.way[m.request[i].way].pending & m.way[m.request[i].way].tag = m.request[i].block))
  end;

invariant "a miss register names a fill-pending way of its block"
  forall k: Miss do
    m.miss[k].busy
    ->
    ((m.tag_write.valid & m.tag_write.way = m.miss[k].way & m.tag_write.block = m.miss[k].block)
     | (m.way[m.miss[k].way].pending & m.way[m.miss[k].way].tag = m.miss[k].block))
    & ((m.l1[k].state != L_IDLE & m.l1[k].block = m.miss[k].block)
       | (m.fill_register.valid & m.fill_register.miss = k & m.fill_register.beat = 3))
  end;

invariant "a block has at most one slot"
  forall j: Slot do forall k: Slot do
    (j != k & m.slot[j].state != S_INVALID & m.slot[k].state != S_INVALID
     & !AllocationTarget(m, j) & !AllocationTarget(m, k))
    -> m.slot[j].block != m.slot[k].block
  end end
  & forall k: Slot do
    (m.allocation.valid & k != m.allocation.slot & m.slot[k].state != S_INVALID)
    -> m.slot[k].block != m.allocation.block
  end;

-- with the tag write of this cycle applied
function WayHolds(w: Way; var b: Block): boolean;
begin
  if m.tag_write.valid & m.tag_write.way = w then
    return m.tag_write.block = b;
  end;
  return (m.way[w].valid | m.way[w].pending) & SameBlock(m.way[w].tag, b);
end;

invariant "a block is in at most one way"
  forall b: Block do !(WayHolds(0, b) & WayHolds(1, b)) end;

-- data

invariant "a decoded slot holds its own block"
  forall k: Slot do
    m.slot[k].state = S_DECODED -> SameBlock(m.slot[k].data, m.slot[k].block)
  end;
