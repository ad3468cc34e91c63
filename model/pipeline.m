-- CONSTANTS
const
  LINE_COUNT : 3;                      -- three lines on a set of two ways
  WAY_COUNT : 2;
  BUFFER_DEPTH : 2;                    -- write buffer
  TABLE_SIZE : 1;                      -- outstanding back-invalidates
  RESPONSE_DEPTH : 1;
  AGING_LIMIT : 2;                     -- device lookup takes the bank after this many waits
  FAULT : 0;                           -- nonzero breaks one rule on purpose

-- TYPES
type
  Line : 0..LINE_COUNT-1;
  Way : 0..WAY_COUNT-1;
  BufferIndex : 0..BUFFER_DEPTH-1;
  BufferCount : 0..BUFFER_DEPTH;
  Entry : 0..TABLE_SIZE-1;
  IssueCount : 0..TABLE_SIZE;
  ResponseCount : 0..RESPONSE_DEPTH;

  Kind : enum { SnpInv, SnpData, Allocate, Evict };
  LineState : enum { StateS, StateE };
  Response : enum { RspIHitI, RspIHitSE, RspSHitSE };
  EntryStatus : enum { Free, Queued, Presented, Accepted };
  DmaPhase : enum { DmaIdle, DmaRequest, DmaRegistered };
  HostEvent : enum { HostNone, HostSnoop, HostTakeResponse };
  DeviceEvent : enum { DeviceNone, DeviceRequest, DeviceAccept, DeviceAck, DmaReq, DmaDone };

  TagEntry : record
    valid : boolean;
    line : Line;
    state : LineState;
  end;

  SetView : record
    tag : array [Way] of TagEntry;
    pointer : array [Way] of Line;     -- back-pointer word, one field a way
  end;

  Request : record
    valid : boolean;
    kind : Kind;
    line : Line;
  end;

  -- A decided lookup: the changed way and whole word it writes, and what it sends.
  Result : record
    valid : boolean;
    kind : Kind;
    line : Line;
    write : boolean;
    way : Way;
    tag : TagEntry;
    pointer : array [Way] of Line;
    binv : boolean;
    binv_line : Line;
    respond : boolean;
    response : Response;
  end;

  BufferEntry : record
    way : Way;
    tag : TagEntry;
    pointer : array [Way] of Line;
  end;

  TableEntry : record
    status : EntryStatus;
    line : Line;
  end;

  ResponseEntry : record
    line : Line;
    response : Response;
  end;

-- STATE
var
  sram : SetView;
  buffer : array [BufferIndex] of BufferEntry;
  buffer_count : BufferCount;
  lru : Way;                           -- next victim

  s0 : Request;
  s1 : Request;
  s2 : Request;
  s3 : Result;
  s4 : Result;
  d1 : Request;
  d2 : Request;
  d3 : Result;
  d4 : Result;
  device_wait : 0..AGING_LIMIT;
  device_turn : boolean;               -- S1 takes no table entry from the allocation at D1
  d1_table_stall : boolean;            -- registered table term of the allocation's re-check
  entries_lost : 0..2;                 -- table entries S1 took from the allocation at D1

  binv_table : array [Entry] of TableEntry;
  issue_queue : array [Entry] of Entry;
  issue_count : IssueCount;
  response_queue : array [0..RESPONSE_DEPTH-1] of ResponseEntry;
  response_count : ResponseCount;

  dma_phase : DmaPhase;
  dma_line : Line;

  device_holds : array [Line] of boolean;
  host_open : array [Line] of boolean;

-- COMMON PROCEDURES
function view() : SetView;
var
  v : SetView;
begin
  v := sram;
  for i : BufferIndex do
    if i < buffer_count then
      v.tag[buffer[i].way] := buffer[i].tag;
      v.pointer := buffer[i].pointer;
    endif;
  endfor;
  return v;
end;

function pointers_match() : boolean;
var
  v : SetView;
begin
  v := view();
  return forall w : Way do
    !v.tag[w].valid | (!isundefined(v.pointer[w]) & v.pointer[w] = v.tag[w].line)
  endforall;
end;

function lines_unique() : boolean;
var
  v : SetView;
begin
  v := view();
  return !(v.tag[0].valid & v.tag[1].valid & v.tag[0].line = v.tag[1].line);
end;

function in_table(l : Line) : boolean;
begin
  return exists e : Entry do binv_table[e].status != Free & binv_table[e].line = l endexists;
end;

function binv_waiting(l : Line) : boolean;
begin
  return exists e : Entry do
    (binv_table[e].status = Queued | binv_table[e].status = Presented) & binv_table[e].line = l
  endexists;
end;

function response_leaves() : boolean;
begin
  return response_count > 0
       & !((response_queue[0].response = RspIHitI | response_queue[0].response = RspIHitSE)
           & binv_waiting(response_queue[0].line));
end;

function allocation_unwritten(l : Line) : boolean;
begin
  return (d1.valid & d1.kind = Allocate & d1.line = l)
       | (d2.valid & d2.kind = Allocate & d2.line = l)
       | (d3.valid & d3.kind = Allocate & d3.line = l)
       | (d4.valid & d4.kind = Allocate & d4.line = l);
end;

function directory_covers() : boolean;
var
  v : SetView;
begin
  v := view();
  return forall l : Line do
    !device_holds[l]
    | (exists w : Way do v.tag[w].valid & v.tag[w].line = l endexists)
    | in_table(l)
    | allocation_unwritten(l)
  endforall;
end;

function in_serial_pipe(l : Line) : boolean;
begin
  return (s1.valid & s1.line = l) | (s2.valid & s2.line = l)
       | (s3.valid & s3.line = l) | (s4.valid & s4.line = l);
end;

function takes_table(k : Kind) : boolean;
begin
  return k = SnpInv | k = Allocate;
end;

function takes_response(k : Kind) : boolean;
begin
  return k = SnpInv | k = SnpData;
end;

-- Credits in flight are the lookups past S1 and the device issue stage.
function buffer_credits() : 0..6;
var
  n : 0..6;
begin
  n := buffer_count;
  if s2.valid then n := n + 1; endif;
  if s3.valid then n := n + 1; endif;
  if s4.valid then n := n + 1; endif;
  if d2.valid then n := n + 1; endif;
  if d3.valid then n := n + 1; endif;
  if d4.valid then n := n + 1; endif;
  return n;
end;

function table_credits() : 0..7;
var
  n : 0..7;
begin
  n := 0;
  for e : Entry do
    if binv_table[e].status != Free then n := n + 1; endif;
  endfor;
  if s2.valid & takes_table(s2.kind) then n := n + 1; endif;
  if s3.valid & takes_table(s3.kind) then n := n + 1; endif;
  if s4.valid & takes_table(s4.kind) then n := n + 1; endif;
  if d2.valid & takes_table(d2.kind) then n := n + 1; endif;
  if d3.valid & takes_table(d3.kind) then n := n + 1; endif;
  if d4.valid & takes_table(d4.kind) then n := n + 1; endif;
  return n;
end;

function response_credits() : 0..4;
var
  n : 0..4;
begin
  n := response_count;
  if s2.valid then n := n + 1; endif;
  if s3.valid then n := n + 1; endif;
  if s4.valid then n := n + 1; endif;
  return n;
end;

-- No lookup reads the set while an older one lies between its read and its buffer entry.
function set_busy() : boolean;
begin
  return FAULT != 1 & (s2.valid | s3.valid | d2.valid | d3.valid);
end;

function serial_ready() : boolean;
begin
  return s1.valid
       & !set_busy()
       & !(dma_phase = DmaRegistered & dma_line = s1.line)
       & !in_table(s1.line)
       & (FAULT = 3 | !allocation_unwritten(s1.line))
       & buffer_credits() < BUFFER_DEPTH
       & (s1.kind != SnpInv | table_credits() < TABLE_SIZE)
       & (FAULT = 2 | response_credits() < RESPONSE_DEPTH);
end;

function device_ready() : boolean;
begin
  return d1.valid
       & !set_busy()
       & buffer_credits() < BUFFER_DEPTH
       & (FAULT = 5 | d1.kind != Allocate | !d1_table_stall);
end;

-- Decide a lookup from the set contents of its read cycle.
function decide(r : Request; v : SetView; victim : Way) : Result;
var
  d : Result;
  hit : boolean;
  way : Way;
  free : boolean;
  free_way : Way;
begin
  d.valid := true;
  d.kind := r.kind;
  d.line := r.line;
  d.write := false;
  d.binv := false;
  d.respond := false;
  undefine d.way;
  undefine d.tag;
  undefine d.pointer;
  undefine d.binv_line;
  undefine d.response;

  hit := false;
  free := false;
  for w : Way do
    if v.tag[w].valid & v.tag[w].line = r.line then
      hit := true;
      way := w;
    endif;
    if !v.tag[w].valid & !free then
      free := true;
      free_way := w;
    endif;
  endfor;

  switch r.kind
    case SnpInv:
      d.respond := true;
      if hit then
        d.write := true;
        d.way := way;
        d.tag.valid := false;
        d.binv := true;
        d.binv_line := r.line;
        d.response := RspIHitSE;
      else
        d.response := RspIHitI;
      endif;
    case SnpData:
      d.respond := true;
      if hit then
        d.response := RspSHitSE;
        if v.tag[way].state = StateE then
          d.write := true;
          d.way := way;
          d.tag := v.tag[way];
          d.tag.state := StateS;
        endif;
      else
        d.response := RspIHitI;
      endif;
    case Allocate:
      if !hit then
        d.write := true;
        if free then
          d.way := free_way;
        else
          d.way := victim;
          d.binv := true;
          d.binv_line := v.tag[victim].line;
        endif;
        d.tag.valid := true;
        d.tag.line := r.line;
        d.tag.state := StateE;
      endif;
    case Evict:
      if hit then
        d.write := true;
        d.way := way;
        d.tag.valid := false;
      endif;
  endswitch;

  if d.write then
    d.pointer := v.pointer;
    if d.tag.valid then
      d.pointer[d.way] := d.tag.line;
    else
      undefine d.pointer[d.way];
    endif;
  endif;
  return d;
end;

procedure empty_request(var r : Request);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.line;
end;

procedure empty_result(var r : Result);
begin
  undefine r;
  r.valid := false;
end;

procedure retire(r : Result);
var
  placed : boolean;
begin
  if r.write then
    assert buffer_count < BUFFER_DEPTH "write buffer overflow";
    buffer[buffer_count].way := r.way;
    buffer[buffer_count].tag := r.tag;
    buffer[buffer_count].pointer := r.pointer;
    buffer_count := buffer_count + 1;
    if r.kind = Allocate then
      lru := (r.way + 1) % WAY_COUNT;
    endif;
  endif;
  if r.binv then
    placed := false;
    for e : Entry do
      if !placed & binv_table[e].status = Free then
        binv_table[e].status := Queued;
        binv_table[e].line := r.binv_line;
        issue_queue[issue_count] := e;
        issue_count := issue_count + 1;
        placed := true;
      endif;
    endfor;
    assert placed "back-invalidate table overflow";
  endif;
  if r.respond then
    assert response_count < RESPONSE_DEPTH "response queue overflow";
    response_queue[response_count].line := r.line;
    response_queue[response_count].response := r.response;
    response_count := response_count + 1;
  endif;
end;

procedure drain();
begin
  sram.tag[buffer[0].way] := buffer[0].tag;
  sram.pointer := buffer[0].pointer;
  for i : BufferIndex do
    if i < buffer_count - 1 then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  undefine buffer[buffer_count - 1];
  buffer_count := buffer_count - 1;
end;

startstate "cleared"
begin
  for w : Way do
    sram.tag[w].valid := false;
    undefine sram.tag[w].line;
    undefine sram.tag[w].state;
    undefine sram.pointer[w];
  endfor;
  undefine buffer;
  buffer_count := 0;
  lru := 0;
  empty_request(s0);
  empty_request(s1);
  empty_request(s2);
  empty_result(s3);
  empty_result(s4);
  empty_request(d1);
  empty_request(d2);
  empty_result(d3);
  empty_result(d4);
  device_wait := 0;
  device_turn := false;
  d1_table_stall := false;
  entries_lost := 0;
  for e : Entry do
    binv_table[e].status := Free;
    undefine binv_table[e].line;
  endfor;
  undefine issue_queue;
  issue_count := 0;
  undefine response_queue;
  response_count := 0;
  dma_phase := DmaIdle;
  undefine dma_line;
  for l : Line do
    device_holds[l] := false;
    host_open[l] := false;
  endfor;
end;

-- EVENTS
-- Host choices are none, SnpInv or SnpData of each line, and taking a response.
-- Device choices are none, a request of each line, accept, acknowledge, dma_req of line 0, dma_done.
procedure decode_host(c : 0..2*LINE_COUNT+1; var event : HostEvent; var line : Line; var kind : Kind);
begin
  event := HostNone;
  line := 0;
  kind := SnpInv;
  if c >= 1 & c <= LINE_COUNT then
    event := HostSnoop;
    line := c - 1;
  elsif c > LINE_COUNT & c <= 2 * LINE_COUNT then
    event := HostSnoop;
    line := c - 1 - LINE_COUNT;
    kind := SnpData;
  elsif c = 2 * LINE_COUNT + 1 then
    event := HostTakeResponse;
  endif;
end;

procedure decode_device(c : 0..LINE_COUNT+4; var event : DeviceEvent; var line : Line);
begin
  event := DeviceNone;
  line := 0;
  if c >= 1 & c <= LINE_COUNT then
    event := DeviceRequest;
    line := c - 1;
  elsif c = LINE_COUNT + 1 then
    event := DeviceAccept;
  elsif c = LINE_COUNT + 2 then
    event := DeviceAck;
  elsif c = LINE_COUNT + 3 then
    event := DmaReq;
  elsif c = LINE_COUNT + 4 then
    event := DmaDone;
  endif;
end;

-- The guards decode the choice numbers directly, because they run for every choice in every state.
function host_offered(c : 0..2*LINE_COUNT+1) : boolean;
begin
  if c = 0 then
    return true;
  elsif c <= LINE_COUNT then
    return !s0.valid & !host_open[c - 1];
  elsif c <= 2 * LINE_COUNT then
    return !s0.valid & !host_open[c - 1 - LINE_COUNT];
  else
    return response_leaves();
  endif;
end;

function device_offered(c : 0..LINE_COUNT+4) : boolean;
begin
  if c = 0 then
    return true;
  elsif c <= LINE_COUNT then
    if device_holds[c - 1] then
      return !d1.valid & !(dma_phase != DmaIdle & dma_line = c - 1);
    else
      return !d1.valid & !host_open[c - 1];
    endif;
  elsif c = LINE_COUNT + 1 then
    return exists e : Entry do binv_table[e].status = Presented endexists;
  elsif c = LINE_COUNT + 2 then
    return exists e : Entry do binv_table[e].status = Accepted endexists;
  elsif c = LINE_COUNT + 3 then
    return dma_phase = DmaIdle & device_holds[0];
  else
    return dma_phase = DmaRegistered;
  endif;
end;

-- CLOCK
-- One rule is one clock edge. The host and the device side each offer at most one event.
ruleset host_choice : 0..2*LINE_COUNT+1; device_choice : 0..LINE_COUNT+4 do
  rule "clock"
    host_offered(host_choice) & device_offered(device_choice)
  ==>
  var
    host : HostEvent;
    host_line : Line;
    host_kind : Kind;
    device : DeviceEvent;
    device_line : Line;
    serial_go : boolean;
    device_go : boolean;
    claim : boolean;
    contest : boolean;
    table_free : -6..TABLE_SIZE;
    serial_taker : boolean;
    kept : boolean;
    v : SetView;
    l : Line;
    ok : boolean;
  begin
    decode_host(host_choice, host, host_line, host_kind);
    decode_device(device_choice, device, device_line);

    -- bank arbitration for next cycle's read
    serial_go := serial_ready();
    device_go := device_ready();

    -- While it is the device's turn, S1 takes no table entry from an allocation at D1 that waits
    -- on nothing of its own line.
    claim := d1.valid & d1.kind = Allocate & !in_table(d1.line);
    kept := device_turn & claim & s1.valid & s1.kind = SnpInv;
    table_free := TABLE_SIZE - table_credits();
    serial_taker := serial_go & s1.kind = SnpInv;
    if kept then
      serial_go := false;
    endif;

    -- The allocation's re-check leaves out the SnpInv at S1 in a cycle in which the grant keeps
    -- it off the table. The turn alone would give the same term here.
    if FAULT = 0 then
      assert (serial_taker & !device_turn) = (serial_taker & !kept)
        "re-check with the kept lookup differs from the re-check with the turn";
    endif;
    serial_taker := serial_taker & !kept;

    -- Otherwise S1 wins the last entry, as between two banks. On one bank the aging would
    -- hide an entry lost to S1, so it decides only the other meetings.
    contest := serial_go & device_go & s1.kind = SnpInv & d1.kind = Allocate
             & TABLE_SIZE - table_credits() < 2;
    if contest then
      device_go := false;
    elsif serial_go & device_go then
      if device_wait >= AGING_LIMIT then
        serial_go := false;
      else
        device_go := false;
      endif;
    endif;

    -- The turn passes on any entry S1 takes while an allocation is at D1, and returns when an
    -- allocation takes one.
    if device_go & d1.kind = Allocate then
      device_turn := false;
    elsif serial_go & s1.kind = SnpInv & d1.valid & d1.kind = Allocate then
      device_turn := FAULT != 6;
    endif;
    if serial_go & s1.kind = SnpInv & claim & !device_go then
      entries_lost := entries_lost + 1;
    endif;

    -- S4 and D4 enter the write buffer, table and response queue
    if s4.valid then retire(s4); endif;
    if d4.valid then retire(d4); endif;

    -- S3 and D3 move on
    s4 := s3;
    d4 := d3;

    -- S2 and D2 read the set in this cycle, with bypass from the write buffer
    v := view();
    if s2.valid then
      s3 := decide(s2, v, lru);
    else
      empty_result(s3);
    endif;
    if d2.valid then
      d3 := decide(d2, v, lru);
    else
      empty_result(d3);
    endif;

    -- the bank drains the oldest buffer entry when neither pipe reads it
    if !s2.valid & !d2.valid & buffer_count > 0 then
      drain();
    endif;

    -- The victim pointer is read only in a full set, and the allocation that fills the set
    -- writes it, so it is cleared while a way is free to keep the state space small.
    if exists w : Way do !v.tag[w].valid endexists then
      lru := 0;
    endif;

    -- S1 and the device issue stage
    if serial_go then
      s2 := s1;
      empty_request(s1);
    else
      empty_request(s2);
    endif;
    if device_go then
      d2 := d1;
      empty_request(d1);
      device_wait := 0;
      entries_lost := 0;
    else
      empty_request(d2);
      if d1.valid & device_wait < AGING_LIMIT then
        device_wait := device_wait + 1;
      endif;
    endif;

    -- S0 moves to S1
    if s0.valid & !s1.valid then
      s1 := s0;
      empty_request(s0);
    endif;

    -- host side
    switch host
      case HostSnoop:
        s0.valid := true;
        s0.kind := host_kind;
        s0.line := host_line;
        host_open[host_line] := true;
      case HostTakeResponse:
        l := response_queue[0].line;
        if response_queue[0].response = RspIHitI | response_queue[0].response = RspIHitSE then
          assert !device_holds[l] "host holds RspI while the device can hit";
        endif;
        host_open[l] := false;
        for i : 0..RESPONSE_DEPTH-1 do
          if i < response_count - 1 then
            response_queue[i] := response_queue[i + 1];
          endif;
        endfor;
        undefine response_queue[response_count - 1];
        response_count := response_count - 1;
    endswitch;

    -- device side
    switch device
      case DeviceRequest:
        d1.valid := true;
        d1.line := device_line;
        if device_holds[device_line] then
          d1.kind := Evict;
          device_holds[device_line] := false;
        else
          d1.kind := Allocate;
          device_holds[device_line] := true;
        endif;
      case DeviceAccept:
        for e : Entry do
          if binv_table[e].status = Presented then
            binv_table[e].status := Accepted;
            device_holds[binv_table[e].line] := false;
          endif;
        endfor;
      case DeviceAck:
        ok := false;
        for e : Entry do
          if !ok & binv_table[e].status = Accepted then
            binv_table[e].status := Free;
            undefine binv_table[e].line;
            ok := true;
          endif;
        endfor;
      case DmaReq:
        dma_phase := DmaRequest;
        dma_line := device_line;
      case DmaDone:
        dma_phase := DmaIdle;
        undefine dma_line;
    endswitch;

    -- The allocation at D1 in the next cycle reads its table term from this cycle's state, in
    -- which the SnpInv at S1 may still take an entry.
    d1_table_stall := d1.valid & d1.kind = Allocate & (table_free <= 0 | (serial_taker & table_free = 1));

    -- DMA registration, after the serialized pipe in a tie
    if dma_phase = DmaRequest & !in_serial_pipe(dma_line) & !in_table(dma_line) then
      dma_phase := DmaRegistered;
    endif;

    -- back-invalidate issue, held while its line has a DMA registered
    if issue_count > 0
       & !(exists e : Entry do binv_table[e].status = Presented endexists)
       & !(dma_phase = DmaRegistered & dma_line = binv_table[issue_queue[0]].line) then
      binv_table[issue_queue[0]].status := Presented;
      for i : Entry do
        if i < issue_count - 1 then
          issue_queue[i] := issue_queue[i + 1];
        endif;
      endfor;
      undefine issue_queue[issue_count - 1];
      issue_count := issue_count - 1;
    endif;
  end;
end;

-- INVARIANTS
invariant "directory covers device cache"
  directory_covers();

invariant "back-pointer field matches its way"
  pointers_match();

invariant "line in one way only"
  lines_unique();

invariant "allocation loses at most one table entry"
  entries_lost <= 1;

