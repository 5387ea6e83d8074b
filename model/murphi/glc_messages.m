const
  TAGS: 2;
  BLOCKS: 2;
  MISSES: 2;

  -- fixes taken after counterexamples (false gives the rule as first written)
  RING_RESET_KEEPS_HANDSHAKES: true;

  -- rules of the specification (false seeds the fault the rule prevents)
  RESET_CLEARS_FLAGS: true;
  FLUSH_DRAINS_ACCEPTED_ONLY: true;
  CORE_RESET_HOLDS_RING_SIDE: true;
  L1_KEEPS_FILLS_WHOLE: true;

type
  Tag: scalarset(TAGS);
  Block: scalarset(BLOCKS);
  Miss: scalarset(MISSES);
  Count: 0..2;
  Beat: 0..3;
  Epoch: 0..1;

  CorePhase: enum { C_RUN, C_RESET, C_FANOUT };

  TraversalState: enum { T_IDLE, T_OUT };

  BlockRequestState: enum { B_NONE, B_LOOKUP, B_WAIT_DECODE, B_READY, B_SENDING };

  EncodedState: enum { E_ABSENT, E_PENDING, E_PRESENT };

  DecodedState: enum { D_ABSENT, D_DECODING, D_DECODED };

  MissState: enum { M_FREE, M_ASK, M_OUT };

  L1State: enum { L_IDLE, L_OWED, L_SENDING };

  FlushState: enum { F_IDLE, F_DRAIN, F_ACKNOWLEDGE };

  SenderState: enum { S_IDLE, S_REQUEST, S_WAIT_LOW };

  SnapshotState: enum { N_IDLE, N_REQUEST, N_WAIT_LOW };

  ReceiverState: enum { V_IDLE, V_ACKNOWLEDGE };

  Traversal: record
    state: TraversalState;
    block: Block;
    count: Count;
    next: Count;
    started: boolean;
  end;

  BlockRequest: record
    state: BlockRequestState;
    block: Block;
    count: Count;
    sent: Count;
  end;

  Encoded: record
    state: EncodedState;
    miss: Miss;
  end;

  MissRegister: record
    state: MissState;
    block: Block;
  end;

  L1Entry: record
    state: L1State;
    block: Block;
    beat: Beat;
  end;

  RequestMessage: record
    valid: boolean;
    tag: Tag;
    block: Block;
    count: Count;
  end;

  MissMessage: record
    valid: boolean;
    miss: Miss;
    block: Block;
  end;

  FillMessage: record
    valid: boolean;
    miss: Miss;
    beat: Beat;
  end;

  TriangleMessage: record
    valid: boolean;
    tag: Tag;
    block: Block;
    index: Count;
    last: boolean;
    none: boolean;
  end;

var
  core: CorePhase;
  ring_hold: boolean;

  traversal: array [Tag] of Traversal;
  request: array [Tag] of BlockRequest;
  encoded: array [Block] of Encoded;
  decoded: array [Block] of DecodedState;
  miss: array [Miss] of MissRegister;
  fill_active: boolean;
  fill_miss: Miss;
  fill_next: Beat;
  l1: array [Miss] of L1Entry;
  output_busy: boolean;
  output_tag: Tag;

  request_port: RequestMessage;
  miss_port: MissMessage;
  fill_port: FillMessage;
  triangle_port: TriangleMessage;

  -- flush handshake
  flush_register: boolean;
  sender: SenderState;
  flush_request: boolean;
  flush_request_seen: boolean;
  flush: FlushState;
  flush_acknowledge: boolean;
  flush_acknowledge_seen: boolean;

  -- counter snapshot handshake
  epoch: Epoch;
  snapshot: SnapshotState;
  snapshot_request: boolean;
  snapshot_data: Epoch;
  snapshot_request_seen: boolean;
  receiver: ReceiverState;
  snapshot_acknowledge: boolean;
  snapshot_acknowledge_seen: boolean;
  shadow_valid: boolean;
  shadow: Epoch;

  events_allowed: boolean;

-- idle records

procedure ClearTraversal(t: Tag);
begin
  undefine traversal[t];
  traversal[t].state := T_IDLE;
end;

procedure ClearRequest(t: Tag);
begin
  undefine request[t];
  request[t].state := B_NONE;
end;

procedure ClearMiss(k: Miss);
begin
  undefine miss[k];
  miss[k].state := M_FREE;
end;

procedure ClearL1(k: Miss);
begin
  undefine l1[k];
  l1[k].state := L_IDLE;
end;

procedure ClearEncoded(b: Block);
begin
  undefine encoded[b];
  encoded[b].state := E_ABSENT;
end;

procedure ClearFill();
begin
  fill_active := false;
  undefine fill_miss;
  undefine fill_next;
end;

procedure ClearOutput();
begin
  output_busy := false;
  undefine output_tag;
end;

procedure ClearPorts();
begin
  undefine request_port;
  request_port.valid := false;
  undefine miss_port;
  miss_port.valid := false;
  undefine fill_port;
  fill_port.valid := false;
  undefine triangle_port;
  triangle_port.valid := false;
end;

-- ring side of the core's handshakes, idle
procedure HoldRingSide();
begin
  sender := S_WAIT_LOW;
  flush_request := false;
  flush_acknowledge_seen := false;
  receiver := V_IDLE;
  snapshot_acknowledge := false;
  snapshot_request_seen := false;
  shadow_valid := false;
  undefine shadow;
end;

-- core_rst_n falls: the core, the traversal and intersection units and L1 reset together
procedure CoreReset();
begin
  core := C_RESET;
  for t: Tag do
    ClearTraversal(t);
    ClearRequest(t);
  end;
  for b: Block do
    decoded[b] := D_ABSENT;
    if RESET_CLEARS_FLAGS then
      ClearEncoded(b);
    end;
  end;
  for k: Miss do
    ClearMiss(k);
    ClearL1(k);
  end;
  ClearFill();
  ClearOutput();
  ClearPorts();
  flush := F_IDLE;
  flush_acknowledge := false;
  flush_request_seen := false;
  epoch := 1 - epoch;
  snapshot := N_WAIT_LOW;
  snapshot_request := false;
  snapshot_data := epoch;
  snapshot_acknowledge_seen := false;
  if CORE_RESET_HOLDS_RING_SIDE then
    ring_hold := true;
    HoldRingSide();
  end;
end;

-- the snapshot does not touch the traffic, so it runs only between requests
function Quiet(): boolean;
begin
  return forall t: Tag do traversal[t].state = T_IDLE end;
end;

function Intake(): boolean;
begin
  return core = C_RUN & flush = F_IDLE;
end;

function Drained(): boolean;
begin
  return (forall t: Tag do request[t].state = B_NONE end)
       & (forall k: Miss do miss[k].state = M_FREE end)
       & !triangle_port.valid & !fill_port.valid & !miss_port.valid
       & (FLUSH_DRAINS_ACCEPTED_ONLY | !request_port.valid);
end;

startstate "power-up"
begin
  epoch := 0;
  CoreReset();
  core := C_RUN;
  ring_hold := false;
  for b: Block do
    ClearEncoded(b);
  end;
  flush_register := false;
  sender := S_IDLE;
  flush_request := false;
  flush_acknowledge_seen := false;
  snapshot := N_IDLE;
  receiver := V_IDLE;
  snapshot_acknowledge := false;
  snapshot_request_seen := false;
  shadow_valid := false;
  undefine shadow;
  events_allowed := true;
end;

-- traversal unit

ruleset t: Tag; b: Block; n: Count do
  rule "traversal sends a request"
    traversal[t].state = T_IDLE & !request_port.valid & core != C_RESET & n != 1
  ==>
  begin
    request_port.valid := true;
    request_port.tag := t;
    request_port.block := b;
    request_port.count := n;
    traversal[t].state := T_OUT;
    traversal[t].block := b;
    traversal[t].count := n;
    traversal[t].next := 0;
    traversal[t].started := false;
  end;
end;

-- request port

rule "block accepts a request"
  request_port.valid & Intake() & request[request_port.tag].state = B_NONE
==>
var
  t: Tag;
begin
  t := request_port.tag;
  request[t].state := B_LOOKUP;
  request[t].block := request_port.block;
  request[t].count := request_port.count;
  request[t].sent := 0;
  undefine request_port;
  request_port.valid := false;
end;

rule "request for a tag already in flight"
  request_port.valid & Intake() & request[request_port.tag].state != B_NONE
==>
begin
  error "request for a tag already in flight";
end;

-- lookup

ruleset t: Tag do
  rule "lookup"
    request[t].state = B_LOOKUP
  ==>
  var
    b: Block;
  begin
    b := request[t].block;
    if decoded[b] = D_DECODED then
      request[t].state := B_READY;
    elsif decoded[b] = D_DECODING then
      request[t].state := B_WAIT_DECODE;
    elsif encoded[b].state = E_PRESENT then
      decoded[b] := D_DECODING;
      request[t].state := B_WAIT_DECODE;
    elsif encoded[b].state = E_PENDING then
      decoded[b] := D_DECODING;
      request[t].state := B_WAIT_DECODE;
    end;
  end;

  ruleset k: Miss do
    rule "lookup misses"
      request[t].state = B_LOOKUP & decoded[request[t].block] = D_ABSENT
      & encoded[request[t].block].state = E_ABSENT & miss[k].state = M_FREE
    ==>
    var
      b: Block;
    begin
      b := request[t].block;
      decoded[b] := D_DECODING;
      encoded[b].state := E_PENDING;
      encoded[b].miss := k;
      miss[k].state := M_ASK;
      miss[k].block := b;
      request[t].state := B_WAIT_DECODE;
    end;
  end;

  rule "decoded block wakes a request"
    request[t].state = B_WAIT_DECODE & decoded[request[t].block] = D_DECODED
  ==>
  begin
    request[t].state := B_READY;
  end;

  rule "assembly takes a request"
    request[t].state = B_READY & !(exists u: Tag do request[u].state = B_SENDING end)
  ==>
  begin
    request[t].state := B_SENDING;
  end;
end;

ruleset b: Block do
  rule "decode"
    decoded[b] = D_DECODING & encoded[b].state = E_PRESENT
  ==>
  begin
    decoded[b] := D_DECODED;
  end;
end;

-- miss port

ruleset k: Miss do
  rule "miss register raises miss_valid"
    miss[k].state = M_ASK & !miss_port.valid
  ==>
  begin
    miss_port.valid := true;
    miss_port.miss := k;
    miss_port.block := miss[k].block;
    miss[k].state := M_OUT;
  end;
end;

rule "L1 takes a miss"
  miss_port.valid & l1[miss_port.miss].state = L_IDLE
==>
var
  k: Miss;
begin
  k := miss_port.miss;
  l1[k].state := L_OWED;
  l1[k].block := miss_port.block;
  l1[k].beat := 0;
  undefine miss_port;
  miss_port.valid := false;
end;

rule "miss for an id already outstanding"
  miss_port.valid & l1[miss_port.miss].state != L_IDLE
==>
begin
  error "miss for an id already outstanding";
end;

-- fill port

ruleset k: Miss do
  rule "L1 sends a fill beat"
    !fill_port.valid & core = C_RUN
    & ((l1[k].state = L_OWED
        & (!L1_KEEPS_FILLS_WHOLE | !(exists j: Miss do l1[j].state = L_SENDING end)))
       | l1[k].state = L_SENDING)
  ==>
  begin
    fill_port.valid := true;
    fill_port.miss := k;
    fill_port.beat := l1[k].beat;
    if l1[k].beat = 3 then
      ClearL1(k);
    else
      l1[k].state := L_SENDING;
      l1[k].beat := l1[k].beat + 1;
    end;
  end;
end;

rule "block takes a fill beat"
  fill_port.valid & miss[fill_port.miss].state = M_OUT
  & ((!fill_active & fill_port.beat = 0)
     | (fill_active & fill_miss = fill_port.miss & fill_next = fill_port.beat))
==>
var
  k: Miss;
  b: Block;
begin
  k := fill_port.miss;
  if fill_port.beat = 3 then
    b := miss[k].block;
    encoded[b].state := E_PRESENT;
    undefine encoded[b].miss;
    ClearMiss(k);
    ClearFill();
  else
    fill_active := true;
    fill_miss := k;
    fill_next := fill_port.beat + 1;
  end;
  undefine fill_port;
  fill_port.valid := false;
end;

rule "fill beat for a miss register with no miss outstanding"
  fill_port.valid & miss[fill_port.miss].state != M_OUT
==>
begin
  error "fill beat for a miss register with no miss outstanding";
end;

rule "fill beat inside another fill"
  fill_port.valid & miss[fill_port.miss].state = M_OUT & fill_active & fill_miss != fill_port.miss
==>
begin
  error "fill beat inside another fill";
end;

rule "fill beat out of order"
  fill_port.valid & miss[fill_port.miss].state = M_OUT
  & ((!fill_active & fill_port.beat != 0)
     | (fill_active & fill_miss = fill_port.miss & fill_next != fill_port.beat))
==>
begin
  error "fill beat out of order";
end;

-- triangle port

ruleset t: Tag do
  rule "assembly sends a beat"
    request[t].state = B_SENDING & !triangle_port.valid
  ==>
  var
    b: Block;
  begin
    b := request[t].block;
    triangle_port.valid := true;
    triangle_port.tag := t;
    if decoded[b] = D_DECODED then
      triangle_port.block := b;
    else
      undefine triangle_port.block;
    end;
    triangle_port.none := request[t].count = 0;
    if request[t].count = 0 then
      triangle_port.index := 0;
      triangle_port.last := true;
    else
      triangle_port.index := request[t].sent;
      triangle_port.last := request[t].sent = request[t].count - 1;
    end;
    if triangle_port.last then
      ClearRequest(t);
    else
      request[t].sent := request[t].sent + 1;
    end;
  end;
end;

function BeatExpected(): boolean;
var
  t: Tag;
begin
  t := triangle_port.tag;
  if traversal[t].state != T_OUT then
    return false;
  end;
  if isundefined(triangle_port.block) then
    return false;
  end;
  if triangle_port.block != traversal[t].block then
    return false;
  end;
  if output_busy & output_tag != t then
    return false;
  end;
  if triangle_port.none != (traversal[t].count = 0) then
    return false;
  end;
  if traversal[t].count = 0 then
    return triangle_port.last;
  end;
  return triangle_port.index = traversal[t].next
       & triangle_port.last = (traversal[t].next = traversal[t].count - 1);
end;

rule "intersection unit takes a beat"
  triangle_port.valid & BeatExpected()
==>
var
  t: Tag;
begin
  t := triangle_port.tag;
  if triangle_port.last then
    ClearTraversal(t);
    ClearOutput();
  else
    traversal[t].next := traversal[t].next + 1;
    traversal[t].started := true;
    output_busy := true;
    output_tag := t;
  end;
  undefine triangle_port;
  triangle_port.valid := false;
end;

rule "triangle for a tag with no request"
  triangle_port.valid & traversal[triangle_port.tag].state != T_OUT
==>
begin
  error "triangle for a tag with no request";
end;

rule "triangle of another block"
  triangle_port.valid & traversal[triangle_port.tag].state = T_OUT
  & (isundefined(triangle_port.block) | triangle_port.block != traversal[triangle_port.tag].block)
==>
begin
  error "triangle of another block";
end;

rule "beats of two requests interleave"
  triangle_port.valid & output_busy & output_tag != triangle_port.tag
==>
begin
  error "beats of two requests interleave";
end;

rule "triangle out of order or wrongly marked"
  triangle_port.valid & traversal[triangle_port.tag].state = T_OUT
  & !isundefined(triangle_port.block) & triangle_port.block = traversal[triangle_port.tag].block
  & !(output_busy & output_tag != triangle_port.tag)
  & !BeatExpected()
==>
begin
  error "triangle out of order or wrongly marked";
end;

-- core reset

rule "core_rst_n falls"
  events_allowed
==>
begin
  cover "core reset during a flush" flush != F_IDLE;
  cover "core reset with a miss outstanding" exists k: Miss do miss[k].state = M_OUT end;
  CoreReset();
end;

rule "core_rst_n rises"
  core = C_RESET
==>
begin
  core := C_FANOUT;
end;

rule "reset fan-out completes"
  core = C_FANOUT
==>
begin
  core := C_RUN;
end;

rule "ring side leaves core reset"
  ring_hold & core != C_RESET
==>
begin
  ring_hold := false;
end;

-- ring reset and ring writes

rule "ring_rst_n pulse"
  events_allowed
==>
begin
  cover "ring reset during a flush drain" flush = F_DRAIN & flush_request_seen;
  flush_register := false;
  if !ring_hold & !RING_RESET_KEEPS_HANDSHAKES then
    sender := S_WAIT_LOW;
    flush_request := false;
    receiver := V_IDLE;
    snapshot_acknowledge := false;
  end;
end;

rule "ring writes FLUSH"
  events_allowed
==>
begin
  flush_register := true;
end;

-- flush handshake, ring side

rule "flush sender raises the request"
  !ring_hold & sender = S_IDLE & flush_register & !flush_acknowledge_seen
==>
begin
  sender := S_REQUEST;
  flush_request := true;
end;

rule "flush sender sees the acknowledge"
  !ring_hold & sender = S_REQUEST & flush_acknowledge_seen
==>
begin
  assert forall b: Block do decoded[b] = D_ABSENT & encoded[b].state = E_ABSENT end
    "FLUSH reads 0 with a block still valid";
  flush_register := false;
  flush_request := false;
  sender := S_WAIT_LOW;
end;

rule "flush sender sees the acknowledge fall"
  !ring_hold & sender = S_WAIT_LOW & !flush_acknowledge_seen
==>
begin
  sender := S_IDLE;
end;

rule "acknowledge without a flush request"
  !ring_hold & sender = S_IDLE & flush_acknowledge_seen
==>
begin
  error "acknowledge without a flush request";
end;

-- flush handshake, core side

rule "core sees the flush request"
  core = C_RUN & flush = F_IDLE & flush_request_seen
==>
begin
  flush := F_DRAIN;
end;

rule "flush clears every valid bit"
  core = C_RUN & flush = F_DRAIN & Drained() & flush_request_seen
==>
begin
  for b: Block do
    decoded[b] := D_ABSENT;
    ClearEncoded(b);
  end;
  flush := F_ACKNOWLEDGE;
  flush_acknowledge := true;
end;

rule "flush request withdrawn before the acknowledge"
  core = C_RUN & flush = F_DRAIN & !flush_request_seen
==>
begin
  error "flush request withdrawn before the acknowledge";
end;

rule "core sees the flush request fall"
  core = C_RUN & flush = F_ACKNOWLEDGE & !flush_request_seen
==>
begin
  flush := F_IDLE;
  flush_acknowledge := false;
end;

-- counter snapshot, core to ring

rule "core starts a snapshot"
  core = C_RUN & snapshot = N_IDLE & !snapshot_acknowledge_seen & Quiet()
==>
begin
  snapshot := N_REQUEST;
  snapshot_request := true;
  snapshot_data := epoch;
end;

rule "core sees the snapshot acknowledge"
  core = C_RUN & snapshot = N_REQUEST & snapshot_acknowledge_seen & Quiet()
==>
begin
  assert shadow_valid & shadow = snapshot_data "snapshot acknowledged but not in the shadow";
  snapshot := N_WAIT_LOW;
  snapshot_request := false;
end;

rule "core sees the snapshot acknowledge fall"
  core = C_RUN & snapshot = N_WAIT_LOW & !snapshot_acknowledge_seen & Quiet()
==>
begin
  snapshot := N_IDLE;
end;

rule "ring takes a snapshot"
  !ring_hold & receiver = V_IDLE & snapshot_request_seen & Quiet()
==>
begin
  shadow_valid := true;
  shadow := snapshot_data;
  receiver := V_ACKNOWLEDGE;
  snapshot_acknowledge := true;
end;

rule "ring sees the snapshot request fall"
  !ring_hold & receiver = V_ACKNOWLEDGE & !snapshot_request_seen & Quiet()
==>
begin
  receiver := V_IDLE;
  snapshot_acknowledge := false;
end;

-- two-flop synchronisers: each level arrives some cycles later

rule "core samples the flush request"
  core != C_RESET & flush_request_seen != flush_request
==>
begin
  flush_request_seen := flush_request;
end;

rule "ring samples the flush acknowledge"
  !ring_hold & flush_acknowledge_seen != flush_acknowledge
==>
begin
  flush_acknowledge_seen := flush_acknowledge;
end;

rule "ring samples the snapshot request"
  !ring_hold & snapshot_request_seen != snapshot_request & Quiet()
==>
begin
  snapshot_request_seen := snapshot_request;
end;

rule "core samples the snapshot acknowledge"
  core != C_RESET & snapshot_acknowledge_seen != snapshot_acknowledge & Quiet()
==>
begin
  snapshot_acknowledge_seen := snapshot_acknowledge;
end;

rule "no further resets or ring writes"
  events_allowed
==>
begin
  events_allowed := false;
end;

-- ownership

invariant "a fill-pending block has its miss register"
  forall b: Block do
    encoded[b].state = E_PENDING
    -> (miss[encoded[b].miss].state != M_FREE & miss[encoded[b].miss].block = b)
  end;

invariant "at most one miss per block"
  forall j: Miss do forall k: Miss do
    (j != k & miss[j].state != M_FREE & miss[k].state != M_FREE) -> miss[j].block != miss[k].block
  end end;

invariant "a slot is not replaced while a request names it"
  forall t: Tag do
    (request[t].state = B_READY | request[t].state = B_SENDING) -> decoded[request[t].block] = D_DECODED
  end;

-- flush and counters

invariant "no count from before a core reset reaches the ring"
  shadow_valid -> shadow = epoch;

-- progress

liveness "every request completes and every flush ends"
  (forall t: Tag do traversal[t].state = T_IDLE end)
  & !flush_register & sender = S_IDLE & flush = F_IDLE;
