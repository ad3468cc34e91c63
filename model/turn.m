-- CONSTANTS
const
  LINE_COUNT : 4;
  LINE_A : 0;                          -- bank 0, set 0
  LINE_B : 1;                          -- bank 0, set 0
  LINE_C : 2;                          -- bank 0, set 1
  LINE_X : 3;                          -- bank 1, set 2
  HOST_EVENTS : 6;
  DEVICE_EVENTS : 6;
  TABLE_SIZE : 2;                      -- outstanding back-invalidates
  BUFFER_DEPTH : 2;                    -- write buffer of each bank
  AGING_LIMIT : 4;                     -- device lookup takes its bank after this many cycles
  FAULT : 0;                           -- nonzero breaks one rule on purpose
  SERIAL_BOUND : 0;                    -- entries taken from a waiting serialized lookup that fail, 0 for no check

-- TYPES
type
  Line : 0..LINE_COUNT-1;
  Bank : 0..1;
  SetKey : 0..2;
  Waits : 0..AGING_LIMIT;
  Count : 0..TABLE_SIZE;
  Credit : -8..8;

  Kind : enum { SnpInv, SnpData, SnpCur, Allocate, Evict };

  Request : record
    valid : boolean;
    kind : Kind;
    line : Line;
  end;

  SerialIssue : record
    valid : boolean;
    stall : boolean;                   -- registered stall bit
    kind : Kind;
    line : Line;
  end;

  DeviceIssue : record
    valid : boolean;
    stall : boolean;
    kind : Kind;
    line : Line;
    waits : Waits;                     -- cycles at D1
    line_wait : boolean;               -- registered wait on its own line's entry
  end;

  Decided : record
    valid : boolean;
    kind : Kind;
    line : Line;
    write : boolean;                   -- takes a write-buffer entry
    binv : boolean;                    -- takes a table entry
  end;

-- STATE
var
  s1 : SerialIssue;
  s2 : Request;
  s3 : Request;
  s4 : Decided;
  d1 : DeviceIssue;
  d2 : Request;
  d3 : Request;
  d4 : Decided;

  table : array [Line] of Count;       -- entries held, by line
  buffer : array [Bank] of 0..BUFFER_DEPTH;
  device_turn : boolean;

  device_taken : 0..1;                 -- entries the serialized pipe took from the allocation at D1
  turn_idle : 0..1;                    -- cycles the allocation with the turn sat with an entry free
  serial_taken : 0..2;                 -- entries the device pipe took from the lookup at S1

-- LINES
function set_of(l : Line) : SetKey;
begin
  if l <= 1 then
    return 0;
  elsif l = 2 then
    return 1;
  else
    return 2;
  endif;
end;

function bank_of(l : Line) : Bank;
begin
  if l <= 2 then
    return 0;
  else
    return 1;
  endif;
end;

-- The victim of an allocation is the other line of its set. Sets 1 and 2 have none.
function has_victim(l : Line) : boolean;
begin
  return l <= 1;
end;

function victim_of(l : Line) : Line;
begin
  return 1 - l;
end;

function needs_buffer(k : Kind) : boolean;
begin
  return k != SnpCur;
end;

function needs_table(k : Kind) : boolean;
begin
  return k = SnpInv | k = Allocate;
end;

function one(c : boolean) : 0..1;
begin
  if c then return 1; else return 0; endif;
end;

-- CREDITS
-- A credit in flight is a lookup from S2 to S4 or D2 to D4 that took it.
function table_entries() : 0..LINE_COUNT*TABLE_SIZE;
var
  n : 0..LINE_COUNT*TABLE_SIZE;
begin
  n := 0;
  for l : Line do
    n := n + table[l];
  endfor;
  return n;
end;

function table_credits() : Credit;
var
  n : Credit;
begin
  n := TABLE_SIZE - table_entries();
  if s2.valid & needs_table(s2.kind) then n := n - 1; endif;
  if s3.valid & needs_table(s3.kind) then n := n - 1; endif;
  if s4.valid & needs_table(s4.kind) then n := n - 1; endif;
  if d2.valid & d2.kind = Allocate then n := n - 1; endif;
  if d3.valid & d3.kind = Allocate then n := n - 1; endif;
  if d4.valid & d4.kind = Allocate then n := n - 1; endif;
  return n;
end;

function buffer_credits(b : Bank) : Credit;
var
  n : Credit;
begin
  n := BUFFER_DEPTH - buffer[b];
  if s2.valid & needs_buffer(s2.kind) & bank_of(s2.line) = b then n := n - 1; endif;
  if s3.valid & needs_buffer(s3.kind) & bank_of(s3.line) = b then n := n - 1; endif;
  if s4.valid & needs_buffer(s4.kind) & bank_of(s4.line) = b then n := n - 1; endif;
  if d2.valid & bank_of(d2.line) = b then n := n - 1; endif;
  if d3.valid & bank_of(d3.line) = b then n := n - 1; endif;
  if d4.valid & bank_of(d4.line) = b then n := n - 1; endif;
  return n;
end;

function buffer_full(b : Bank) : boolean;
begin
  return buffer[b] = BUFFER_DEPTH;
end;

-- HAZARD CHECKS
function s1_pending() : boolean;
begin
  return s1.valid & !s1.stall;
end;

function d1_pending() : boolean;
begin
  return d1.valid & !d1.stall;
end;

-- an allocation of the line at the device queue head or in D1 to D3
function device_match(l : Line; head : Request) : boolean;
begin
  return (head.valid & head.kind = Allocate & head.line = l)
       | (d1.valid & d1.kind = Allocate & d1.line = l)
       | (d2.valid & d2.kind = Allocate & d2.line = l)
       | (d3.valid & d3.kind = Allocate & d3.line = l);
end;

-- A stalled S1 checks itself again, and otherwise S0 is checked for the next S1.
function serial_stall(hold : boolean; kind : Kind; l : Line; head : Request;
                      table_free : Credit; buffer_free : Credit) : boolean;
var
  line_conflict : boolean;
  set_conflict : boolean;
  wb_others : 0..2;
  table_others : 0..2;
begin
  line_conflict := table[l] > 0
                 | device_match(l, head)
                 | (s3.valid & s3.line = l)
                 | (s4.valid & s4.line = l);
  set_conflict := (!hold & s1.valid & set_of(s1.line) = set_of(l))
                | (s2.valid & set_of(s2.line) = set_of(l))
                | (d1_pending() & set_of(d1.line) = set_of(l))
                | (d2.valid & set_of(d2.line) = set_of(l));
  wb_others := one(!hold & s1.valid & needs_buffer(s1.kind) & bank_of(s1.line) = bank_of(l))
             + one(d1_pending() & bank_of(d1.line) = bank_of(l));
  table_others := one(!hold & s1.valid & needs_table(s1.kind))
                + one(d1_pending() & d1.kind = Allocate);
  return line_conflict
       | set_conflict
       | (needs_buffer(kind) & buffer_free <= wb_others)
       | (needs_table(kind) & table_free <= table_others);
end;

function device_line_conflict(kind : Kind; l : Line) : boolean;
begin
  return kind = Allocate & table[l] > 0;
end;

function device_stall(hold : boolean; kind : Kind; l : Line; serial_kept : boolean;
                      table_free : Credit; buffer_free : Credit) : boolean;
var
  set_conflict : boolean;
  wb_others : 0..2;
  table_others : 0..2;
begin
  set_conflict := (s1_pending() & set_of(s1.line) = set_of(l))
                | (s2.valid & set_of(s2.line) = set_of(l))
                | (!hold & d1.valid & set_of(d1.line) = set_of(l))
                | (d2.valid & set_of(d2.line) = set_of(l));
  wb_others := one(s1_pending() & needs_buffer(s1.kind) & bank_of(s1.line) = bank_of(l))
             + one(!hold & d1.valid & bank_of(d1.line) = bank_of(l));
  table_others := one(s1_pending() & needs_table(s1.kind) & !serial_kept)
                + one(!hold & d1.valid & d1.kind = Allocate);
  return set_conflict
       | device_line_conflict(kind, l)
       | buffer_free <= wb_others
       | (kind = Allocate & table_free <= table_others);
end;

-- BOUND CHECKS
-- An allocation that waits on its own line's entry is not yet waiting for a free one.
function allocation_claims() : boolean;
begin
  return d1.valid & d1.kind = Allocate & table[d1.line] = 0;
end;

-- An allocation that holds the turn, claims an entry and has one free, with no lookup of its bank
-- at S1 and none of its set at S2 or D2, is held by nothing but its own registered stall bit.
-- Release 1.1's grant (faults 1 and 4) has no registered wait on the own line.
function allocation_unhindered() : boolean;
begin
  return device_turn
       & d1.valid & d1.kind = Allocate & table[d1.line] = 0
       & (FAULT = 1 | FAULT = 4 | !d1.line_wait)
       & table_credits() >= 1
       & buffer_credits(bank_of(d1.line)) >= 1
       & !(s1.valid & bank_of(s1.line) = bank_of(d1.line))
       & !(s2.valid & set_of(s2.line) = set_of(d1.line))
       & !(d2.valid & set_of(d2.line) = set_of(d1.line));
end;

-- A serialized lookup counts only while its line has no table entry and no other request in
-- either pipe or at the device queue head, evictions included, so that only waits on other lines
-- of its set or bank are counted.
function lookup_claims(head : Request) : boolean;
var
  l : Line;
begin
  if !s1.valid | !needs_table(s1.kind) then
    return false;
  endif;
  l := s1.line;
  return table[l] = 0
       & !(head.valid & head.line = l)
       & !(d1.valid & d1.line = l)
       & !(d2.valid & d2.line = l)
       & !(d3.valid & d3.line = l)
       & !(s2.valid & s2.line = l)
       & !(s3.valid & s3.line = l)
       & !(s4.valid & s4.line = l);
end;

-- PIPE REGISTERS
procedure empty_request(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure empty_decided(var r : Decided);
begin
  undefine r;
  r.valid := false;
end;

-- S4 and D4 enter the write buffer and the table.
procedure retire(r : Decided; binv_line : Line);
begin
  if r.write then
    assert buffer[bank_of(r.line)] < BUFFER_DEPTH "write buffer overflow";
    buffer[bank_of(r.line)] := buffer[bank_of(r.line)] + 1;
  endif;
  if r.binv then
    assert table_entries() < TABLE_SIZE "back-invalidate table overflow";
    table[binv_line] := table[binv_line] + 1;
  endif;
end;

startstate "cleared"
begin
  undefine s1;
  s1.valid := false;
  s1.stall := false;
  empty_request(s2);
  empty_request(s3);
  empty_decided(s4);
  undefine d1;
  d1.valid := false;
  d1.stall := false;
  empty_request(d2);
  empty_request(d3);
  empty_decided(d4);
  for l : Line do
    table[l] := 0;
  endfor;
  for b : Bank do
    buffer[b] := 0;
  endfor;
  device_turn := false;
  device_taken := 0;
  turn_idle := 0;
  serial_taken := 0;
end;

-- EVENTS
-- S0 and the device queue head are what the host and the device offer in the cycle. Each is
-- looked at only in a cycle in which S1 or D1 takes a new lookup, so a queue that holds its head
-- until then adds no behaviour.
-- The host offers none, a SnpInv of B, C or X, a SnpData of B or C, or a SnpCur of B.
-- The device offers none, an allocation of A, B or C, an eviction of B, C or X, or the
-- acknowledgement of an entry of each line.
procedure decode_host(c : 0..HOST_EVENTS; var r : Request);
begin
  undefine r;
  r.valid := c > 0;
  switch c
    case 1: r.kind := SnpInv; r.line := LINE_B;
    case 2: r.kind := SnpInv; r.line := LINE_C;
    case 3: r.kind := SnpInv; r.line := LINE_X;
    case 4: r.kind := SnpData; r.line := LINE_B;
    case 5: r.kind := SnpData; r.line := LINE_C;
    case 6: r.kind := SnpCur; r.line := LINE_B;
  endswitch;
end;

procedure decode_device(c : 0..DEVICE_EVENTS+LINE_COUNT; var r : Request);
begin
  undefine r;
  r.valid := c > 0 & c <= DEVICE_EVENTS;
  switch c
    case 1: r.kind := Allocate; r.line := LINE_A;
    case 2: r.kind := Allocate; r.line := LINE_B;
    case 3: r.kind := Allocate; r.line := LINE_C;
    case 4: r.kind := Evict; r.line := LINE_B;
    case 5: r.kind := Evict; r.line := LINE_C;
    case 6: r.kind := Evict; r.line := LINE_X;
  endswitch;
end;

-- The guards decode the choice numbers directly, because they run for every choice in every state.
-- A request is offered only while S1 or D1 may take one.
function host_offered(c : 0..HOST_EVENTS) : boolean;
begin
  return c = 0 | !s1.valid | !s1.stall;
end;

function device_offered(c : 0..DEVICE_EVENTS+LINE_COUNT) : boolean;
begin
  if c = 0 then
    return true;
  elsif c <= DEVICE_EVENTS then
    return !d1.valid | !d1.stall;
  else
    return table[c - 1 - DEVICE_EVENTS] > 0;
  endif;
end;

-- Hit, update and victim are free choices, offered only where they change something.
function serial_outcome_offered(hit : boolean) : boolean;
begin
  return !hit | (s3.valid & s3.kind != SnpCur);
end;

function device_outcome_offered(hit : boolean) : boolean;
begin
  return !hit | (d3.valid & (d3.kind = Evict | has_victim(d3.line)));
end;

-- CLOCK
-- One rule is one clock edge.
ruleset host_choice : 0..HOST_EVENTS; device_choice : 0..DEVICE_EVENTS+LINE_COUNT;
        serial_hit : boolean; device_hit : boolean do
  rule "clock"
    host_offered(host_choice) & device_offered(device_choice)
    & serial_outcome_offered(serial_hit) & device_outcome_offered(device_hit)
  ==>
  var
    s0 : Request;
    head : Request;
    nothing : Request;
    s_pending : boolean;
    s_hold : boolean;
    s_fire : boolean;
    s_take : boolean;
    s_lost : boolean;
    s_stall : boolean;
    d_pending : boolean;
    d_hold : boolean;
    d_fire : boolean;
    d_take : boolean;
    d_lost : boolean;
    d_stall : boolean;
    d_line_wait : boolean;
    allocation_at_d1 : boolean;
    same_bank : boolean;
    urgent : boolean;
    table_last : boolean;
    table_contest : boolean;
    table_kept : boolean;
    serial_kept : boolean;
    claim : boolean;
    turn_next : boolean;
    read : boolean;
    ack_line : Line;
    table_free : Credit;
    buffer_free : array [Bank] of Credit;
  begin
    decode_host(host_choice, s0);
    decode_device(device_choice, head);
    decode_device(0, nothing);

    -- BANK GRANT
    table_free := table_credits();
    for b : Bank do
      buffer_free[b] := buffer_credits(b);
    endfor;
    s_pending := s1_pending();
    s_hold := s1.valid & s1.stall;
    d_pending := d1_pending();
    d_hold := d1.valid & d1.stall;
    allocation_at_d1 := d1.valid & d1.kind = Allocate;
    same_bank := s1.valid & d1.valid & bank_of(s1.line) = bank_of(d1.line);
    urgent := d1.valid & d1.waits = AGING_LIMIT;
    table_last := table_free < 2;
    table_contest := s1.valid & needs_table(s1.kind) & allocation_at_d1 & table_last;

    -- Release 1.1 keeps the last entry only in a contest of two pending lookups (fault 1), and
    -- fault 4 has no turn. Otherwise S1 takes no entry while it is the device's turn and an
    -- allocation that waits on nothing of its own line is valid at D1 (fault 3: pending at D1).
    -- Faults 5 and 6 keep only the last entry.
    if FAULT = 1 | FAULT = 4 then
      table_kept := FAULT = 1 & d_pending & table_contest & device_turn
                  & !buffer_full(bank_of(d1.line));
    else
      if FAULT = 3 then
        claim := d_pending & d1.kind = Allocate;
      else
        claim := allocation_at_d1 & !d1.line_wait;
      endif;
      table_kept := s1.valid & needs_table(s1.kind) & device_turn & claim
                  & (table_last | (FAULT != 5 & FAULT != 6));
    endif;

    s_fire := s_pending
            & !buffer_full(bank_of(s1.line))
            & !(d_pending & urgent & same_bank)
            & !table_kept;
    d_fire := d_pending
            & !buffer_full(bank_of(d1.line))
            & !(s_fire & (same_bank | table_contest));

    -- TABLE TURN
    turn_next := device_turn;
    if FAULT = 1 | FAULT = 4 then
      if s_fire & d_pending & table_contest then
        turn_next := FAULT = 1;
      elsif d_fire & s_pending & table_contest then
        turn_next := false;
      endif;
    else
      -- The turn passes on any entry that S1 takes while an allocation is valid at D1 (fault 2:
      -- pending, fault 5: the last entry only). With two entries free both pipes can take one in
      -- a cycle, and the clear comes first.
      if d_fire & allocation_at_d1 then
        turn_next := false;
      elsif s_fire & needs_table(s1.kind) & allocation_at_d1
            & (FAULT != 2 | d_pending) & (FAULT != 5 | table_last) then
        turn_next := true;
      endif;
    endif;

    -- STALL RE-CHECK
    -- Both bits are formed from this cycle's registers, before any stage moves. D1's re-check
    -- leaves out the serialized lookup in a cycle in which the grant keeps it off the table
    -- (fault 7: in every cycle, fault 8: whenever an allocation is at D1, fault 9: never, as
    -- release 1.2).
    if FAULT = 7 then
      serial_kept := true;
    elsif FAULT = 8 then
      serial_kept := allocation_at_d1;
    elsif FAULT = 9 then
      serial_kept := false;
    else
      serial_kept := table_kept;
    endif;
    s_take := !s1.valid | s_fire;
    s_lost := s_pending & !s_fire;
    if s_hold then
      s_stall := serial_stall(true, s1.kind, s1.line, head, table_free, buffer_free[bank_of(s1.line)]);
    elsif s0.valid then
      s_stall := serial_stall(false, s0.kind, s0.line, head, table_free, buffer_free[bank_of(s0.line)]);
    else
      s_stall := false;
    endif;

    d_take := !d1.valid | d_fire;
    d_lost := d_pending & !d_fire;
    -- The turn alone would give the same stall bit. The two differ only in the cycle in which the
    -- allocation's wait on its own line ends, and a pending SnpInv then finds two entries free.
    if d_hold then
      d_stall := device_stall(true, d1.kind, d1.line, serial_kept, table_free, buffer_free[bank_of(d1.line)]);
      d_line_wait := device_line_conflict(d1.kind, d1.line);
      if FAULT = 0 then
        assert d_stall = device_stall(true, d1.kind, d1.line, device_turn, table_free, buffer_free[bank_of(d1.line)])
          "re-check with the kept lookup differs from the re-check with the turn";
      endif;
    elsif head.valid then
      d_stall := device_stall(false, head.kind, head.line, serial_kept, table_free, buffer_free[bank_of(head.line)]);
      d_line_wait := device_line_conflict(head.kind, head.line);
      if FAULT = 0 then
        assert d_stall = device_stall(false, head.kind, head.line, device_turn, table_free, buffer_free[bank_of(head.line)])
          "re-check with the kept lookup differs from the re-check with the turn";
      endif;
    else
      d_stall := false;
      d_line_wait := false;
    endif;

    -- BOUND CHECKS
    -- An entry that S1 takes in the cycle that the allocation takes one is not lost to it.
    if s_fire & needs_table(s1.kind) & allocation_claims() & !d_fire then
      assert device_taken < 1 "allocation at D1 loses two table entries";
      device_taken := device_taken + 1;
    endif;
    -- The stall bit clears in the cycle after the hindrance ends, so the allocation reads its bank
    -- in the second such cycle at the latest.
    if allocation_unhindered() & !d_fire then
      assert turn_idle < 1 "allocation with the turn waits two cycles with an entry free";
      turn_idle := turn_idle + 1;
    else
      turn_idle := 0;
    endif;
    if SERIAL_BOUND > 0 & d_fire & d1.kind = Allocate & lookup_claims(head) & !s_fire then
      assert serial_taken + 1 < SERIAL_BOUND "serialized lookup at S1 loses its bound of table entries";
      serial_taken := serial_taken + 1;
    endif;

    -- the write buffer drains its oldest entry when no pipe reads the bank
    for b : Bank do
      read := (s_fire & bank_of(s1.line) = b) | (d_fire & bank_of(d1.line) = b);
      if !read & buffer[b] > 0 then
        buffer[b] := buffer[b] - 1;
      endif;
    endfor;

    -- S4 and D4 enter the write buffer and the table
    if s4.valid then
      retire(s4, s4.line);
    endif;
    if d4.valid then
      if d4.binv then
        retire(d4, victim_of(d4.line));
      else
        retire(d4, d4.line);
      endif;
    endif;

    -- S3 and D3 decide
    if s3.valid then
      s4.valid := true;
      s4.kind := s3.kind;
      s4.line := s3.line;
      s4.write := serial_hit;
      s4.binv := serial_hit & s3.kind = SnpInv;
    else
      empty_decided(s4);
    endif;
    if d3.valid then
      d4.valid := true;
      d4.kind := d3.kind;
      d4.line := d3.line;
      if d3.kind = Allocate then
        d4.write := true;
        d4.binv := device_hit;
      else
        d4.write := device_hit;
        d4.binv := false;
      endif;
    else
      empty_decided(d4);
    endif;

    -- S2 and D2 read the bank
    s3 := s2;
    d3 := d2;
    if s_fire then
      s2.valid := true;
      s2.kind := s1.kind;
      s2.line := s1.line;
    else
      empty_request(s2);
    endif;
    if d_fire then
      d2.valid := true;
      d2.kind := d1.kind;
      d2.line := d1.line;
    else
      empty_request(d2);
    endif;

    -- S1 and D1 take a new lookup or keep theirs
    if s_take then
      if s0.valid then
        s1.valid := true;
        s1.stall := s_stall;
        s1.kind := s0.kind;
        s1.line := s0.line;
      else
        undefine s1;
        s1.valid := false;
        s1.stall := false;
      endif;
    else
      s1.stall := s_lost | s_stall;
    endif;

    -- After a lost grant the check was of the queue head, so the wait of D1 is kept.
    if d_take then
      if head.valid then
        d1.valid := true;
        d1.stall := d_stall;
        d1.kind := head.kind;
        d1.line := head.line;
        d1.waits := 0;
        if FAULT != 1 & FAULT != 4 then
          d1.line_wait := d_line_wait;
        endif;
      else
        undefine d1;
        d1.valid := false;
        d1.stall := false;
      endif;
    else
      d1.stall := d_lost | d_stall;
      if d_hold & FAULT != 1 & FAULT != 4 then
        d1.line_wait := d_line_wait;
      endif;
      if d1.waits < AGING_LIMIT then
        d1.waits := d1.waits + 1;
      endif;
    endif;

    device_turn := turn_next;

    -- acknowledgement
    if device_choice > DEVICE_EVENTS then
      ack_line := device_choice - 1 - DEVICE_EVENTS;
      table[ack_line] := table[ack_line] - 1;
    endif;

    -- the counts restart with each new lookup and while it waits on its own line
    if d_take | !allocation_claims() then
      device_taken := 0;
    endif;
    if SERIAL_BOUND = 0 | s_take | !lookup_claims(nothing) then
      serial_taken := 0;
    endif;
  end;
end;

-- INVARIANTS
invariant "table credits never negative"
  table_credits() >= 0;

invariant "write-buffer credits never negative"
  forall b : Bank do buffer_credits(b) >= 0 endforall;
