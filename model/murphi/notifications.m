const
  VGPRS : 2;
  DEPTH : 2;                -- return table entries
  TAGS : 3;                 -- tag values 2 and up are out of range
  LOADS : 2;
  ROGUE_ISSUES : 1;         -- issues against the sender rules
  SLOTS : 4;                -- notifications in flight

  -- 0 none, 1 table indexed by the tag's low bits without a range check,
  -- 2 trap overtakes notifications, 3 decision ignores writeback announcements
  FAULT : 0;

type
  vgpr_t : 0..VGPRS-1;
  count_t : 1..VGPRS;
  tag_t : 0..TAGS-1;
  entry_t : 0..DEPTH-1;
  load_t : 0..LOADS-1;
  slot_t : 0..SLOTS-1;
  fill_t : 0..SLOTS;
  writes_t : 0..LOADS+1;

  load_phase_t : enum { LoadIdle, LoadIssued, LoadReturned };
  load_rec : record
    phase : load_phase_t;
    legal : boolean;
    tag : tag_t;
    unannounced : array [vgpr_t] of boolean;
  end;

  notice_kind_t : enum { NoticeIssue, NoticeReturn };
  notice_rec : record
    kind : notice_kind_t;
    tag : tag_t;
    base : vgpr_t;
    count : count_t;
  end;

  entry_rec : record
    valid : boolean;
    base : vgpr_t;
    count : count_t;
  end;

  engine_phase_t : enum { EngineIdle, EngineSaving, EngineDone };

var
  -- COMPUTE UNIT
  loads : array [load_t] of load_rec;
  tag_held : array [tag_t] of boolean;
  rogue_left : 0..ROGUE_ISSUES;
  rogue_sent : boolean;
  valu_sent : boolean;
  trap_sent : boolean;

  -- NOTIFICATION PATH
  channel : array [slot_t] of notice_rec;
  channel_fill : fill_t;
  trap_pending : boolean;
  trap_behind : fill_t;         -- notifications still ahead of the trap

  -- REGISTER FILE
  in_flight : array [vgpr_t] of 0..2;
  landed : array [vgpr_t] of writes_t;
  owed : array [vgpr_t] of writes_t;

  -- PARTITION
  table : array [entry_t] of entry_rec;
  table_error : boolean;
  phase : engine_phase_t;
  pointer : vgpr_t;
  saved : array [vgpr_t] of boolean;
  done_error : boolean;

function covers(base : vgpr_t; count : count_t; v : vgpr_t) : boolean;
begin
  return base <= v & v < base + count;
end;

function table_covers(v : vgpr_t) : boolean;
begin
  return exists e : entry_t do
    table[e].valid & covers(table[e].base, table[e].count, v)
  end;
end;

procedure push(kind : notice_kind_t; tag : tag_t; base : vgpr_t; count : count_t);
begin
  assert channel_fill < SLOTS "notification channel overflow";
  channel[channel_fill].kind := kind;
  channel[channel_fill].tag := tag;
  if kind = NoticeIssue then
    channel[channel_fill].base := base;
    channel[channel_fill].count := count;
  end;
  channel_fill := channel_fill + 1;
end;

procedure apply_issue(tag : tag_t; base : vgpr_t; count : count_t);
var index : entry_t;
begin
  if FAULT = 1 then
    index := tag % DEPTH;
    if table[index].valid then
      table_error := true;
    else
      table[index].valid := true;
      table[index].base := base;
      table[index].count := count;
    end;
  elsif tag >= DEPTH then
    table_error := true;
  elsif table[tag].valid then
    table_error := true;
  else
    table[tag].valid := true;
    table[tag].base := base;
    table[tag].count := count;
  end;
end;

procedure apply_return(tag : tag_t);
var index : entry_t;
begin
  if FAULT = 1 then
    index := tag % DEPTH;
    if table[index].valid then
      table[index].valid := false;
      undefine table[index].base;
      undefine table[index].count;
    end;
  elsif tag < DEPTH then
    if table[tag].valid then
      table[tag].valid := false;
      undefine table[tag].base;
      undefine table[tag].count;
    else
      assert table_error "return to an idle tag without a sender error";
    end;
  end;
end;

-- ANNOUNCEMENT AT THE PARTITION
-- Once the wave is held, every write still to come must be one the table
-- knows about, otherwise the save could pass the register before it lands.
procedure announce(v : vgpr_t);
begin
  assert in_flight[v] < 2 "write port overrun";
  if phase != EngineIdle then
    assert table_covers(v) | table_error "writeback to a held wave that no table entry covers";
  end;
  in_flight[v] := in_flight[v] + 1;
end;

-- COMPUTE UNIT: LOAD ISSUE
ruleset l : load_t; t : tag_t; base : vgpr_t; count : count_t do
  rule "load issue"
    loads[l].phase = LoadIdle
    & (l = 0 | loads[l-1].phase != LoadIdle)
    & !trap_sent
    & base + count <= VGPRS
    & channel_fill < SLOTS
    & ((t < DEPTH & !tag_held[t]) | rogue_left > 0)
  ==>
  begin
    if t < DEPTH & !tag_held[t] then
      loads[l].legal := true;
      tag_held[t] := true;
    else
      loads[l].legal := false;
      rogue_left := rogue_left - 1;
      rogue_sent := true;
    end;
    loads[l].phase := LoadIssued;
    loads[l].tag := t;
    for v : vgpr_t do
      if covers(base, count, v) then
        loads[l].unannounced[v] := true;
        owed[v] := owed[v] + 1;
      end;
    end;
    push(NoticeIssue, t, base, count);
  end;
end;

-- COMPUTE UNIT: LOAD DATA WRITEBACK
ruleset l : load_t; v : vgpr_t do
  rule "load writeback announced"
    loads[l].phase = LoadIssued & loads[l].unannounced[v] & in_flight[v] < 2
  ==>
  begin
    loads[l].unannounced[v] := false;
    announce(v);
  end;
end;

-- COMPUTE UNIT: RETURN NOTIFICATION
-- Sent no earlier than the announcement of the load's last write.
ruleset l : load_t do
  rule "return notification"
    loads[l].phase = LoadIssued
    & !(exists v : vgpr_t do loads[l].unannounced[v] end)
    & channel_fill < SLOTS
  ==>
  begin
    loads[l].phase := LoadReturned;
    if loads[l].legal then
      tag_held[loads[l].tag] := false;
    end;
    push(NoticeReturn, loads[l].tag, 0, 1);
    undefine loads[l].tag;
  end;
end;

-- COMPUTE UNIT: VALU WRITE
ruleset v : vgpr_t do
  rule "valu writeback announced"
    !valu_sent & !trap_sent & in_flight[v] < 2
  ==>
  begin
    valu_sent := true;
    owed[v] := owed[v] + 1;
    announce(v);
  end;
end;

-- COMPUTE UNIT: TRAP
rule "trap command"
  !trap_sent
==>
begin
  trap_sent := true;
  trap_pending := true;
  trap_behind := channel_fill;
end;

-- REGISTER FILE WRITE PORT
ruleset v : vgpr_t do
  rule "writeback lands"
    in_flight[v] > 0
  ==>
  begin
    in_flight[v] := in_flight[v] - 1;
    landed[v] := landed[v] + 1;
  end;
end;

-- NOTIFICATION DELIVERY
rule "notification reaches the table"
  channel_fill > 0
==>
var head : notice_rec;
begin
  head := channel[0];
  if head.kind = NoticeIssue then
    assert phase = EngineIdle "issue notification for a held wave";
    apply_issue(head.tag, head.base, head.count);
  else
    apply_return(head.tag);
  end;
  for s : slot_t do
    if s + 1 < channel_fill then
      channel[s] := channel[s + 1];
    end;
  end;
  channel_fill := channel_fill - 1;
  undefine channel[channel_fill];
  if trap_pending & trap_behind > 0 then
    trap_behind := trap_behind - 1;
  end;
end;

-- TRAP DELIVERY
rule "trap reaches the partition"
  trap_pending & (trap_behind = 0 | FAULT = 2)
==>
begin
  assert phase = EngineIdle "second trap for a busy partition";
  trap_pending := false;
  trap_behind := 0;
  phase := EngineSaving;
  pointer := 0;
end;

-- SAVE READ
rule "save read"
  phase = EngineSaving
  & !table_covers(pointer)
  & (in_flight[pointer] = 0 | FAULT = 3)
==>
begin
  assert in_flight[pointer] = 0 "save read meets a landing writeback";
  assert landed[pointer] = owed[pointer] | table_error "save read returns a stale register";
  assert !saved[pointer] & (pointer = 0 | saved[pointer - 1]) "save read out of order";
  saved[pointer] := true;
  if pointer = VGPRS - 1 then
    phase := EngineDone;
    done_error := table_error;
    undefine pointer;
  else
    pointer := pointer + 1;
  end;
end;

-- END OF TRAFFIC
rule "quiet"
  phase = EngineDone
  & channel_fill = 0
  & forall v : vgpr_t do in_flight[v] = 0 end
  & forall l : load_t do loads[l].phase != LoadIssued end
==>
begin
end;

startstate "reset"
begin
  for l : load_t do
    loads[l].phase := LoadIdle;
    loads[l].legal := false;
    undefine loads[l].tag;
    for v : vgpr_t do
      loads[l].unannounced[v] := false;
    end;
  end;
  for t : tag_t do
    tag_held[t] := false;
  end;
  rogue_left := ROGUE_ISSUES;
  rogue_sent := false;
  valu_sent := false;
  trap_sent := false;

  undefine channel;
  channel_fill := 0;
  trap_pending := false;
  trap_behind := 0;

  for v : vgpr_t do
    in_flight[v] := 0;
    landed[v] := 0;
    owed[v] := 0;
    saved[v] := false;
  end;

  for e : entry_t do
    table[e].valid := false;
    undefine table[e].base;
    undefine table[e].count;
  end;
  table_error := false;
  phase := EngineIdle;
  undefine pointer;
  done_error := false;
end;

-- PROPERTIES
invariant "table error only after a sender error"
  table_error -> rogue_sent;

invariant "sender error reported at completion"
  (phase = EngineDone & rogue_sent) -> done_error;

invariant "completed save read every register"
  phase = EngineDone -> forall v : vgpr_t do saved[v] end;

liveness "save completes"
  phase = EngineDone;
