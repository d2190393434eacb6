const
  VGPRS : 2;
  BEATS : 4;
  ROWS : 3;                 -- staging rows per bank
  DEPTH : 2;                -- return table entries
  LOADS : 2;

  ISSUE_STAGES : 3;         -- west flop, retiming flop, partition input flop
  RETURN_STAGES : 3;
  TRAP_STAGES : 3;
  ANNOUNCE_FLOPS : 1;       -- rf_wb and rf_rd_busy pin flop ahead of the decision

  LATENCY_LIMIT : 6;        -- return at the top pins to permitted rf_rd_valid

  -- Second stepping: rows written before a filling bank is read out, 0 for the
  -- base revision, which reads a bank out once it is complete.
  EARLY_ROWS : 0;
  ECO_FAULT : 0;            -- 1 reads in the cycle of a row write, 2 reads unwritten rows
  LAST_ROW : VGPRS * BEATS - 1;

type
  vgpr_t : 0..VGPRS-1;
  beat_t : 0..BEATS-1;
  count_t : 1..VGPRS;
  tag_t : 0..DEPTH-1;
  load_t : 0..LOADS-1;
  bank_t : 0..1;
  rows_t : 0..ROWS;
  word_t : 0..2*ROWS-1;
  row_index_t : 0..LAST_ROW+1;
  age_t : 0..LATENCY_LIMIT-1;
  writes_t : 0..LOADS+1;

  issue_stage_t : 1..ISSUE_STAGES;
  return_stage_t : 1..RETURN_STAGES;
  trap_stage_t : 1..TRAP_STAGES;
  announce_stage_t : 1..ANNOUNCE_FLOPS;

  issue_rec : record
    valid : boolean;
    tag : tag_t;
    base : vgpr_t;
    count : count_t;
    owner : load_t;         -- model only
  end;

  return_rec : record
    valid : boolean;
    tag : tag_t;
  end;

  entry_rec : record
    valid : boolean;
    base : vgpr_t;
    count : count_t;
    owner : load_t;         -- model only
  end;

  writeback_rec : record
    valid : boolean;
    vgpr : vgpr_t;
  end;

  read_rec : record
    valid : boolean;
    vgpr : vgpr_t;
    beat : beat_t;
    bank : bank_t;
  end;

  row_write_rec : record
    valid : boolean;
    bank : bank_t;
  end;

  bank_rec : record
    reserved : rows_t;      -- rows claimed by issued reads
    written : rows_t;
    last : boolean;         -- holds the wave's last row
    reading : boolean;
    word : word_t;          -- next word of the read-out
    read_rows : rows_t;     -- second stepping: rows read from the macros
    first_row : row_index_t;   -- model only
  end;

  load_phase_t : enum { LoadIdle, LoadIssued, LoadReturned };
  load_rec : record
    phase : load_phase_t;
    tag : tag_t;
    unannounced : array [vgpr_t] of boolean;
    age : age_t;            -- cycles since the return left the top pins
  end;

  sequencer_phase_t : enum { SeqIdle, SeqIssue, SeqFinish, SeqDone };

  -- A cycle's pins are chosen in two steps before the clock edge, to keep
  -- the number of rules per state small.
  pin_step_t : enum { PickWrite, PickNotify, PickClock };
  pin_rec : record
    write_source : 0..LOADS+1;   -- 0 none, 1..LOADS load data, LOADS+1 VALU
    write_vgpr : vgpr_t;
    issue : boolean;
    tag : tag_t;
    base : vgpr_t;
    count : count_t;
    return_load : 0..LOADS;      -- 0 none, else load number plus one
    trap : boolean;
  end;

var
  step : pin_step_t;
  pin : pin_rec;

  -- COMPUTE UNIT
  loads : array [load_t] of load_rec;
  tag_held : array [tag_t] of boolean;
  valu_sent : boolean;
  trap_sent : boolean;

  -- TOP NOTIFICATION PIPELINE AND PARTITION INPUT FLOP
  issue_pipe : array [issue_stage_t] of issue_rec;
  return_pipe : array [return_stage_t] of return_rec;
  trap_pipe : array [trap_stage_t] of boolean;

  -- RETURN TABLE
  table : array [tag_t] of entry_rec;

  -- REGISTER FILE PIN FLOPS
  writeback_pipe : array [announce_stage_t] of writeback_rec;
  busy_pipe : array [announce_stage_t] of boolean;
  rd : read_rec;

  -- REGISTER FILE
  landing : writeback_rec;  -- write landing in this cycle
  port_taken : boolean;     -- read port taken by the compute unit in this cycle
  landed : array [vgpr_t] of writes_t;
  owed : array [vgpr_t] of writes_t;

  -- SEQUENCER AND STAGING
  phase : sequencer_phase_t;
  pointer_vgpr : vgpr_t;
  pointer_beat : beat_t;
  read_pipe : array [1..3] of row_write_rec;   -- rf_rd_data two cycles after the bus, then the adapter flop
  banks : array [bank_t] of bank_rec;
  fill : bank_t;
  drain : bank_t;
  row_words : 0..2;         -- second stepping: words left in the row register
  read_lost : boolean;      -- read-out lost the last cycle to a row write
  save_stall : boolean;
  bus_rows : row_index_t;   -- model only
  emitted_rows : row_index_t;   -- model only

function covers(base : vgpr_t; count : count_t; v : vgpr_t) : boolean;
begin
  return base <= v & v < base + count;
end;

function table_covers(v : vgpr_t) : boolean;
begin
  return exists t : tag_t do
    table[t].valid & covers(table[t].base, table[t].count, v)
  end;
end;

function bank_complete(b : bank_t) : boolean;
begin
  return banks[b].written > 0
    & banks[b].written = banks[b].reserved
    & (banks[b].written = ROWS | banks[b].last);
end;

procedure clear_bank(b : bank_t);
begin
  banks[b].reserved := 0;
  banks[b].written := 0;
  banks[b].last := false;
  banks[b].reading := false;
  banks[b].read_rows := 0;
  undefine banks[b].word;
  undefine banks[b].first_row;
end;

-- COMPUTE UNIT: WRITE-PORT ANNOUNCEMENT
ruleset write_source : 0..LOADS+1; write_vgpr : vgpr_t do
  rule "write-port announcement"
    step = PickWrite
    & (write_source = 0 -> write_vgpr = 0)
    & ((write_source > 0 & write_source <= LOADS) ->
        (loads[write_source-1].phase = LoadIssued
         & loads[write_source-1].unannounced[write_vgpr]))
    & (write_source = LOADS+1 -> (!valu_sent & !trap_sent))
  ==>
  begin
    pin.write_source := write_source;
    pin.write_vgpr := write_vgpr;
    step := PickNotify;
  end;
end;

-- COMPUTE UNIT: NOTIFICATIONS AND TRAP
ruleset issue : boolean; tag : tag_t; base : vgpr_t; count : count_t;
        return_load : 0..LOADS; trap : boolean do
  rule "notifications and trap"
    step = PickNotify

    -- one issue, in load order, only to a tag the compute unit owns
    & (issue ->
      (!trap_sent
       & (exists l : load_t do
            loads[l].phase = LoadIdle & (l = 0 | loads[l-1].phase != LoadIdle)
          end)
       & base + count <= VGPRS
       & (!tag_held[tag]
          | (return_load > 0 & loads[return_load-1].phase = LoadIssued
             & loads[return_load-1].tag = tag))))
    & (!issue -> (tag = 0 & base = 0 & count = 1))

    -- return no earlier than the announcement of the load's last write
    & (return_load > 0 ->
        (loads[return_load-1].phase = LoadIssued
         & forall v : vgpr_t do
             loads[return_load-1].unannounced[v]
               -> (pin.write_source = return_load & pin.write_vgpr = v)
           end))

    & (trap -> !trap_sent)
  ==>
  begin
    pin.issue := issue;
    pin.tag := tag;
    pin.base := base;
    pin.count := count;
    pin.return_load := return_load;
    pin.trap := trap;
    step := PickClock;
  end;
end;

-- ONE CYCLE
ruleset busy : boolean; ready : boolean do
  rule "cycle"
    step = PickClock
    & (busy -> trap_sent)
    & (!ready -> (banks[drain].reading | row_words > 0))
  ==>
  var
    decide : boolean;
    announced : writeback_rec;
    room : boolean;
    last_read : boolean;
    old_issue : array [issue_stage_t] of issue_rec;
    old_return : array [return_stage_t] of return_rec;
    old_trap : array [trap_stage_t] of boolean;
    old_writeback : array [announce_stage_t] of writeback_rec;
    old_busy : array [announce_stage_t] of boolean;
    old_read : array [1..3] of row_write_rec;
    arriving_issue : issue_rec;
    arriving_return : return_rec;
    arriving_trap : boolean;
    write_row : row_write_rec;
    retire : boolean;
    l : load_t;
    held : boolean;
    issue : boolean;
    tag : tag_t;
    base : vgpr_t;
    count : count_t;
    return_load : 0..LOADS;
    write_source : 0..LOADS+1;
    write_vgpr : vgpr_t;
    trap : boolean;
    idle_pins : boolean;
    pipes_empty : boolean;
    written_before : rows_t;
    complete : boolean;
    available : boolean;
    frees : boolean;
    conflict : boolean;
    lose : boolean;
    released : boolean;
  begin
    issue := pin.issue;
    tag := pin.tag;
    base := pin.base;
    count := pin.count;
    return_load := pin.return_load;
    write_source := pin.write_source;
    write_vgpr := pin.write_vgpr;
    trap := pin.trap;
    undefine pin;
    step := PickWrite;
    held := phase != SeqIdle;

    -- REGISTER FILE: READ ON THE BUS
    if rd.valid then
      assert !(landing.valid & landing.vgpr = rd.vgpr) "save read meets a landing writeback";
      assert !port_taken "save read meets an announced busy";
      assert landed[rd.vgpr] = owed[rd.vgpr] "save read returns a stale register";
      assert rd.vgpr * BEATS + rd.beat = bus_rows "save read out of order";
      bus_rows := bus_rows + 1;
    end;

    -- RETURN LATENCY
    for t : tag_t do
      if table[t].valid then
        if loads[table[t].owner].phase = LoadReturned then
          assert loads[table[t].owner].age < LATENCY_LIMIT - 1 "return to permitted read over the limit";
        end;
      end;
    end;

    -- SAVE-ISSUE DECISION
    announced := writeback_pipe[ANNOUNCE_FLOPS];
    if EARLY_ROWS = 0 then
      room := !banks[fill].reading & banks[fill].reserved < ROWS & !banks[fill].last;
    else
      room := banks[fill].reserved < ROWS & !banks[fill].last;
    end;
    decide := false;
    if phase = SeqIssue then
      decide := !table_covers(pointer_vgpr)
        & !(announced.valid & announced.vgpr = pointer_vgpr)
        & !busy_pipe[ANNOUNCE_FLOPS]
        & room
        & !save_stall;
    end;

    -- STALL
    -- With the compute unit done, rf_rd_busy low and save_ready high, a cycle in
    -- which nothing is in flight and nothing moves repeats forever.
    idle_pins := !busy & ready & write_source = 0 & !issue & return_load = 0 & !trap
      & trap_sent & forall k : load_t do loads[k].phase != LoadIssued end;
    pipes_empty := !rd.valid & !landing.valid & !port_taken
      & (forall s : issue_stage_t do !issue_pipe[s].valid end)
      & (forall s : return_stage_t do !return_pipe[s].valid end)
      & (forall s : trap_stage_t do !trap_pipe[s] end)
      & (forall s : announce_stage_t do !writeback_pipe[s].valid & !busy_pipe[s] end)
      & (forall s : 1..3 do !read_pipe[s].valid end);
    if idle_pins & pipes_empty & phase != SeqDone then
      if EARLY_ROWS = 0 then
        assert decide | banks[drain].reading | bank_complete(drain) "save stalled with nothing outstanding";
      else
        assert decide | save_stall | row_words > 0
          | banks[drain].read_rows < banks[drain].written "save stalled with nothing outstanding";
      end;
    end;

    -- REGISTER FILE: WRITE PORT
    if landing.valid then
      landed[landing.vgpr] := landed[landing.vgpr] + 1;
    end;
    landing := writeback_pipe[1];
    port_taken := busy_pipe[1];

    -- PIN FLOPS
    old_writeback := writeback_pipe;
    old_busy := busy_pipe;
    for s : announce_stage_t do
      if s > 1 then
        writeback_pipe[s] := old_writeback[s-1];
        busy_pipe[s] := old_busy[s-1];
      end;
    end;
    if write_source > 0 then
      writeback_pipe[1].valid := true;
      writeback_pipe[1].vgpr := write_vgpr;
    else
      writeback_pipe[1].valid := false;
      undefine writeback_pipe[1].vgpr;
    end;
    busy_pipe[1] := busy;

    -- Every write still to come for a held wave must belong to a load in the table.
    if held & old_writeback[1].valid then
      assert table_covers(old_writeback[1].vgpr) "writeback to a held wave that no table entry covers";
    end;

    -- STAGING ROW WRITE
    old_read := read_pipe;
    write_row := old_read[3];
    read_pipe[3] := old_read[2];
    read_pipe[2] := old_read[1];
    if rd.valid then
      read_pipe[1].valid := true;
      read_pipe[1].bank := rd.bank;
    else
      read_pipe[1].valid := false;
      undefine read_pipe[1].bank;
    end;
    if write_row.valid then
      if EARLY_ROWS = 0 then
        assert !banks[write_row.bank].reading "row written into a bank in read-out";
      end;
      assert banks[write_row.bank].written < banks[write_row.bank].reserved "row written without a reservation";
      banks[write_row.bank].written := banks[write_row.bank].written + 1;
    end;

    -- READ-OUT
    -- One word a cycle while save_ready is high. The bank is released when its
    -- last word has been accepted.
    retire := false;
    if EARLY_ROWS > 0 then
      -- SECOND STEPPING
      -- Rows are read from the macros one at a time into the row register,
      -- which gives two words. A read needs a cycle without a row write to its
      -- bank, and two cycles lost in a row stall save issue for one cycle.
      conflict := write_row.valid & write_row.bank = drain;
      if conflict then
        written_before := banks[drain].written - 1;
      else
        written_before := banks[drain].written;
      end;
      complete := written_before > 0 & written_before = banks[drain].reserved
        & (written_before = ROWS | banks[drain].last);
      available := banks[drain].read_rows < written_before & (complete | written_before >= EARLY_ROWS);
      if ECO_FAULT = 2 then
        available := banks[drain].read_rows < banks[drain].reserved & banks[drain].reserved >= EARLY_ROWS;
      end;
      frees := row_words = 0 | (row_words = 1 & ready);
      lose := available & frees & conflict & ECO_FAULT != 1;
      released := false;
      if row_words > 0 & ready then
        row_words := row_words - 1;
        if row_words = 0 & complete & banks[drain].read_rows = written_before then
          assert banks[drain].first_row = emitted_rows "staging bank read out of order";
          emitted_rows := emitted_rows + written_before;
          retire := banks[drain].last;
          clear_bank(drain);
          drain := 1 - drain;
          released := true;
        end;
      end;
      if !released & available & frees & !lose then
        assert banks[drain].read_rows < written_before "row read before it was written";
        assert !conflict "row read in the cycle its bank is written";
        banks[drain].read_rows := banks[drain].read_rows + 1;
        row_words := 2;
      end;
      save_stall := lose & read_lost;
      read_lost := lose & !read_lost;
    elsif banks[drain].reading & ready then
      if banks[drain].word = 2 * banks[drain].written - 1 then
        assert banks[drain].first_row = emitted_rows "staging bank read out of order";
        emitted_rows := emitted_rows + banks[drain].written;
        retire := banks[drain].last;
        clear_bank(drain);
        drain := 1 - drain;
      else
        banks[drain].word := banks[drain].word + 1;
      end;
    elsif !banks[drain].reading & bank_complete(drain) then
      banks[drain].reading := true;
      banks[drain].word := 0;
    end;
    if retire then
      assert phase = SeqFinish "last word before the last read";
      assert emitted_rows = LAST_ROW + 1 "save stream short";
      phase := SeqDone;
    end;

    -- RESERVATION AND rf_rd FLOP
    if decide then
      last_read := pointer_vgpr = VGPRS - 1 & pointer_beat = BEATS - 1;
      if banks[fill].reserved = 0 then
        banks[fill].first_row := pointer_vgpr * BEATS + pointer_beat;
      end;
      banks[fill].reserved := banks[fill].reserved + 1;
      rd.valid := true;
      rd.vgpr := pointer_vgpr;
      rd.beat := pointer_beat;
      rd.bank := fill;
      if last_read then
        banks[fill].last := true;
      end;
      if banks[fill].reserved = ROWS | last_read then
        fill := 1 - fill;
      end;
      if last_read then
        phase := SeqFinish;
        undefine pointer_vgpr;
        undefine pointer_beat;
      elsif pointer_beat = BEATS - 1 then
        pointer_vgpr := pointer_vgpr + 1;
        pointer_beat := 0;
      else
        pointer_beat := pointer_beat + 1;
      end;
    else
      rd.valid := false;
      undefine rd.vgpr;
      undefine rd.beat;
      undefine rd.bank;
    end;

    -- NOTIFICATION PIPELINE
    old_issue := issue_pipe;
    old_return := return_pipe;
    old_trap := trap_pipe;
    arriving_issue := old_issue[ISSUE_STAGES];
    arriving_return := old_return[RETURN_STAGES];
    arriving_trap := old_trap[TRAP_STAGES];
    for s : issue_stage_t do
      if s > 1 then
        issue_pipe[s] := old_issue[s-1];
      end;
    end;
    for s : return_stage_t do
      if s > 1 then
        return_pipe[s] := old_return[s-1];
      end;
    end;
    for s : trap_stage_t do
      if s > 1 then
        trap_pipe[s] := old_trap[s-1];
      end;
    end;

    -- TABLE UPDATE, RETURN BEFORE ISSUE
    if arriving_return.valid then
      assert table[arriving_return.tag].valid "return to an idle tag";
      table[arriving_return.tag].valid := false;
      undefine table[arriving_return.tag].base;
      undefine table[arriving_return.tag].count;
      undefine table[arriving_return.tag].owner;
    end;
    if arriving_issue.valid then
      assert !held "issue notification for a held wave";
      assert !table[arriving_issue.tag].valid "issue to a valid tag";
      table[arriving_issue.tag].valid := true;
      table[arriving_issue.tag].base := arriving_issue.base;
      table[arriving_issue.tag].count := arriving_issue.count;
      table[arriving_issue.tag].owner := arriving_issue.owner;
    end;

    -- COMMAND
    if arriving_trap then
      assert !held "trap for a busy partition";
      phase := SeqIssue;
      pointer_vgpr := 0;
      pointer_beat := 0;
    end;

    -- COMPUTE UNIT PINS
    for k : load_t do
      if loads[k].phase = LoadReturned & loads[k].age < LATENCY_LIMIT - 1 then
        loads[k].age := loads[k].age + 1;
      end;
    end;

    if return_load > 0 then
      l := return_load - 1;
      return_pipe[1].valid := true;
      return_pipe[1].tag := loads[l].tag;
      tag_held[loads[l].tag] := false;
      loads[l].phase := LoadReturned;
      loads[l].age := 1;
    else
      return_pipe[1].valid := false;
      undefine return_pipe[1].tag;
    end;

    if issue then
      l := 0;
      for k : load_t do
        if loads[k].phase = LoadIdle & (k = 0 | loads[k-1].phase != LoadIdle) then
          l := k;
        end;
      end;
      issue_pipe[1].valid := true;
      issue_pipe[1].tag := tag;
      issue_pipe[1].base := base;
      issue_pipe[1].count := count;
      issue_pipe[1].owner := l;
      tag_held[tag] := true;
      loads[l].phase := LoadIssued;
      loads[l].tag := tag;
      for v : vgpr_t do
        if covers(base, count, v) then
          loads[l].unannounced[v] := true;
          owed[v] := owed[v] + 1;
        end;
      end;
    else
      issue_pipe[1].valid := false;
      undefine issue_pipe[1].tag;
      undefine issue_pipe[1].base;
      undefine issue_pipe[1].count;
      undefine issue_pipe[1].owner;
    end;

    if write_source = LOADS + 1 then
      valu_sent := true;
      owed[write_vgpr] := owed[write_vgpr] + 1;
    elsif write_source > 0 then
      loads[write_source-1].unannounced[write_vgpr] := false;
    end;

    trap_pipe[1] := trap;
    if trap then
      trap_sent := true;
    end;
  end;
end;

startstate "reset"
begin
  step := PickWrite;
  undefine pin;

  for l : load_t do
    loads[l].phase := LoadIdle;
    undefine loads[l].tag;
    undefine loads[l].age;
    for v : vgpr_t do
      loads[l].unannounced[v] := false;
    end;
  end;
  for t : tag_t do
    tag_held[t] := false;
    table[t].valid := false;
    undefine table[t].base;
    undefine table[t].count;
    undefine table[t].owner;
  end;
  valu_sent := false;
  trap_sent := false;

  for s : issue_stage_t do
    issue_pipe[s].valid := false;
    undefine issue_pipe[s].tag;
    undefine issue_pipe[s].base;
    undefine issue_pipe[s].count;
    undefine issue_pipe[s].owner;
  end;
  for s : return_stage_t do
    return_pipe[s].valid := false;
    undefine return_pipe[s].tag;
  end;
  for s : trap_stage_t do
    trap_pipe[s] := false;
  end;

  for s : announce_stage_t do
    writeback_pipe[s].valid := false;
    undefine writeback_pipe[s].vgpr;
    busy_pipe[s] := false;
  end;
  rd.valid := false;
  undefine rd.vgpr;
  undefine rd.beat;
  undefine rd.bank;

  landing.valid := false;
  undefine landing.vgpr;
  port_taken := false;
  for v : vgpr_t do
    landed[v] := 0;
    owed[v] := 0;
  end;

  phase := SeqIdle;
  undefine pointer_vgpr;
  undefine pointer_beat;
  for s : 1..3 do
    read_pipe[s].valid := false;
    undefine read_pipe[s].bank;
  end;
  for b : bank_t do
    clear_bank(b);
  end;
  fill := 0;
  drain := 0;
  row_words := 0;
  read_lost := false;
  save_stall := false;
  bus_rows := 0;
  emitted_rows := 0;
end;

-- PROPERTIES
-- A stall follows two lost cycles and clears the count, so it never holds
-- save issue in two cycles running.
invariant "stall in two cycles running"
  !(save_stall & read_lost);

invariant "completed save left nothing behind"
  phase = SeqDone ->
    (bus_rows = LAST_ROW + 1
     & forall v : vgpr_t do landed[v] = owed[v] end
     & forall t : tag_t do !table[t].valid end);
