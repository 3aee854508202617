const
  NUM_ENTRIES : 4;
  NUM_PASSES : 2;
  NUM_ROUNDS : 2;
  PROGRAM_LENGTH : 2;
  READ_DEPTH : 2;
  XBAR_LATENCY : 1;
  WRITE_BACK_LATENCY : 2;
  GLOAD_LATENCY : 1;

  -- FAULT selects a deliberately broken variant: 0 is the design as specified,
  -- 1 drops the write-after-write check against older block writers,
  -- 2 counts a gather source pass as consumed after its first read,
  -- 3 counts a source pass as consumed when its read command is sent,
  -- 4 lets gather, compress and reverse report passes written as they go,
  -- 5 checks a slideup command against destination pass p instead of p + 1,
  -- 6 reports a written count that ignores the block's older writers,
  -- 7 completes an instruction with nothing to write without waiting for them.
  FAULT : 0;

  -- PROGRAM 0 lets the sequencer pick any instruction from the menu. PROGRAM 1
  -- is vrgather.vv v8, v16, v24 then vslidedown.vi v8, v12, 1, and PROGRAM 2 is
  -- the same gather then a slide that writes the gather's source. PROGRAM 3
  -- and 4 follow the same gather with a vslideup by one pass and with an
  -- instruction that has nothing to write, both to the gather's destination.
  PROGRAM : 0;

type
  Entry : 0..NUM_ENTRIES-1;
  Choice : 0..NUM_ENTRIES;                      -- NUM_ENTRIES sends nothing
  Pass : 0..NUM_PASSES-1;
  Count : 0..NUM_PASSES;
  Read : 0..NUM_PASSES*NUM_ROUNDS;
  Round : 0..NUM_ROUNDS;
  Index : 1..PROGRAM_LENGTH;
  Tag : 0..PROGRAM_LENGTH;
  Bound : 0..PROGRAM_LENGTH+1;
  Slot : 0..READ_DEPTH-1;
  Depth : 0..READ_DEPTH;
  Stage : 1..XBAR_LATENCY;
  Timer : 0..WRITE_BACK_LATENCY;
  GloadTimer : 0..GLOAD_LATENCY;
  Pending : 0..NUM_PASSES*NUM_ROUNDS;
  Register : enum {VA, VB, VX};                 -- VX has no writer
  Half : enum {LOW, HIGH};
  Operation : enum {SLIDEUP, SLIDEDOWN, GATHER, COMPRESS, REVERSE, SLIDEUP_PASS, VL_ZERO};
  Menu : 0..127;
  Raise : 0..2*NUM_ENTRIES;                     -- none, then vs2 and vd of each entry

  Instruction : record
    op : Operation;
    vd : Register;
    vs2 : Register;
    kept : Count;                               -- compress: destination passes written
    outside_producer : boolean;
    outside_reader : boolean;
  end;

  Scoreboard : record
    valid : boolean;
    complete : boolean;
    index : Index;
    op : Operation;
    vd : Register;
    vs2 : Register;
    kept : Count;
    sent : Read;
    back : Read;
    landed : Count;                             -- source passes whose writes are performed
    round : Round;
    write_back : Timer;
    loaded : boolean;                           -- gather: this round's GLOAD is sent
    gload_wait : GloadTimer;                    -- gather: cycles until the GLOAD status
  end;

  Command : record
    entry : Entry;
    pass : Pass;
  end;

var
  program : array [Index] of Instruction;
  issued : Tag;
  next_valid : boolean;
  next : Instruction;

  driven_source : array [Entry] of Count;       -- sequencer side of seq_vs2_written_i
  driven_consumed : array [Entry] of Count;     -- sequencer side of seq_vd_consumed_i
  issue_valid : boolean;                        -- seq_ input register
  issue_index : Index;
  source_in : array [Entry] of Count;
  consumed_in : array [Entry] of Count;
  written_out : array [Entry] of Count;         -- seq_ output register
  done_out : array [Entry] of boolean;

  table : array [Entry] of Scoreboard;
  reads : array [Slot] of Command;
  read_count : Depth;
  xbar : array [Stage] of record valid : boolean; command : Command; end;

  data : array [Register] of array [Pass] of array [Half] of Tag;
  owner : array [Register] of array [Pass] of Tag;
  pending : array [Register] of array [Pass] of Pending;

-- OPERATIONS

function total_reads(op : Operation) : Read;
begin
  switch op
  case GATHER:
    return NUM_PASSES * NUM_ROUNDS;
  case SLIDEUP_PASS:
    return NUM_PASSES - 1;
  case VL_ZERO:
    return 0;
  else
    return NUM_PASSES;
  end;
end;

function whole_register(op : Operation) : boolean;
begin
  return op = GATHER | op = COMPRESS | op = REVERSE;
end;

-- Destination halves written by source pass p. Round r of a gather writes
-- destination pass r, so p stands for the round there. LOW is the element
-- that a slide by one moves across the pass boundary.
function writes_half(op : Operation; kept : Count; p : Pass; q : Pass; h : Half) : boolean;
begin
  switch op
  case SLIDEUP:
    return (q = p & h = HIGH) | (q = p + 1 & h = LOW);
  case SLIDEDOWN:
    return (q = p & h = LOW) | (q + 1 = p & h = HIGH) | (q = p & p = NUM_PASSES - 1);
  case GATHER:
    return q = p;
  case COMPRESS:
    if kept = NUM_PASSES then
      return q = p;
    else
      return q = 0 & ((p = 0 & h = LOW) | (p = 1 & h = HIGH));
    end;
  case REVERSE:
    return q = NUM_PASSES - 1 - p;
  case SLIDEUP_PASS:
    return q = p + 1;
  case VL_ZERO:
    return false;
  end;
end;

function writes_pass(op : Operation; kept : Count; p : Pass; q : Pass) : boolean;
begin
  return writes_half(op, kept, p, q, LOW) | writes_half(op, kept, p, q, HIGH);
end;

function program_writes(k : Index; r : Register; q : Pass; h : Half) : boolean;
begin
  if program[k].vd != r then
    return false;
  end;
  for p : Pass do
    if writes_half(program[k].op, program[k].kept, p, q, h) then
      return true;
    end;
  end;
  return false;
end;

function last_writer(k : Bound; r : Register; q : Pass; h : Half) : Tag;
var
  tag : Tag;
begin
  tag := 0;
  for j : Index do
    if j < k & j <= issued then
      if program_writes(j, r, q, h) then
        tag := j;
      end;
    end;
  end;
  return tag;
end;

-- SCOREBOARD COUNTS

-- Leading destination passes whose every write has landed.
function leading_written(e : Entry) : Count;
var
  count : Count;
  open : boolean;
begin
  count := 0;
  open := true;
  for q : Pass do
    if open then
      for p : Pass do
        if writes_pass(table[e].op, table[e].kept, p, q) & p >= table[e].landed then
          open := false;
        end;
      end;
      if table[e].op = COMPRESS & q >= table[e].kept & table[e].landed < NUM_PASSES then
        open := false;
      end;
      if open then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- The entry's own count, which the hazard checks of younger instructions use.
function written(e : Entry) : Count;
begin
  if table[e].complete then
    return NUM_PASSES;
  elsif !whole_register(table[e].op) then
    return leading_written(e);
  elsif FAULT = 4 then
    return table[e].landed;
  else
    return 0;
  end;
end;

function older(j : Entry; e : Entry) : boolean;
begin
  return table[j].valid & table[j].index < table[e].index;
end;

function older_writer(j : Entry; e : Entry) : boolean;
begin
  return older(j, e) & table[j].vd = table[e].vd & table[j].op != VL_ZERO;
end;

-- The reported count also waits for every older block writer of the register.
function reported(e : Entry) : Count;
var
  count : Count;
begin
  count := written(e);
  if FAULT != 6 & !table[e].complete then
    for j : Entry do
      if older_writer(j, e) & written(j) < count then
        count := written(j);
      end;
    end;
  end;
  return count;
end;

function older_writer_busy(e : Entry) : boolean;
begin
  for j : Entry do
    if older_writer(j, e) & written(j) < NUM_PASSES then
      return true;
    end;
  end;
  return false;
end;

function consumed(e : Entry) : Count;
begin
  if table[e].complete | table[e].back = total_reads(table[e].op) then
    return NUM_PASSES;
  elsif FAULT = 2 & table[e].op = GATHER then
    if table[e].back > NUM_PASSES then
      return NUM_PASSES;
    else
      return table[e].back;
    end;
  elsif whole_register(table[e].op) then
    return 0;
  elsif FAULT = 3 then
    return table[e].sent;
  else
    return table[e].back;
  end;
end;

function source_ready(e : Entry; p : Pass) : boolean;
begin
  if source_in[e] <= p then
    return false;
  end;
  for j : Entry do
    if older(j, e) & table[j].vd = table[e].vs2 & written(j) <= p then
      return false;
    end;
  end;
  return true;
end;

function dest_ready(e : Entry; d : Pass) : boolean;
begin
  if consumed_in[e] <= d then
    return false;
  end;
  for j : Entry do
    if older(j, e) then
      if table[j].vs2 = table[e].vd & consumed(j) <= d then
        return false;
      end;
      if FAULT != 1 & table[j].vd = table[e].vd & written(j) <= d then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Highest destination pass that the next command can write.
function dest_pass(e : Entry; p : Pass) : Pass;
begin
  if whole_register(table[e].op) then
    return NUM_PASSES - 1;
  elsif table[e].op = SLIDEUP & p < NUM_PASSES - 1 & FAULT != 5 then
    return p + 1;
  elsif table[e].op = SLIDEUP_PASS then
    return p + 1;
  else
    return p;
  end;
end;

function may_send(e : Entry) : boolean;
var
  p : Pass;
begin
  if !table[e].valid | table[e].complete | table[e].sent = total_reads(table[e].op) then
    return false;
  end;
  if read_count = READ_DEPTH then
    return false;
  end;
  for j : Entry do
    if older(j, e) & !table[j].complete & table[j].sent = 0 & !table[j].loaded & total_reads(table[j].op) != 0 then
      return false;
    end;
  end;
  p := table[e].sent % NUM_PASSES;
  if table[e].op = GATHER then
    if table[e].sent / NUM_PASSES != table[e].round | table[e].write_back != 0 then
      return false;
    end;
    -- A round starts with its GLOAD, which the whole-register checks of the queue head precede.
    -- The index register has no writer here, so the GLOAD itself reads nothing that can change.
    if !table[e].loaded then
      return source_ready(e, NUM_PASSES - 1) & dest_ready(e, NUM_PASSES - 1);
    end;
    if table[e].gload_wait != 0 then
      return false;
    end;
  end;
  return source_ready(e, p) & dest_ready(e, dest_pass(e, p));
end;

-- REGISTER FILE

procedure read_pass(k : Index; r : Register; p : Pass);
begin
  for h : Half do
    assert data[r][p][h] = last_writer(k, r, p, h) "reader saw a value other than the last earlier writer's";
  end;
end;

procedure claim(k : Index; r : Register; q : Pass);
begin
  assert owner[r][q] = 0 | owner[r][q] = k "two writers hold one pass";
  owner[r][q] := k;
  pending[r][q] := pending[r][q] + 1;
end;

procedure land(k : Index; op : Operation; kept : Count; r : Register; p : Pass);
begin
  for q : Pass do
    if writes_pass(op, kept, p, q) then
      for h : Half do
        if writes_half(op, kept, p, q, h) then
          assert data[r][q][h] < k "write out of program order";
          data[r][q][h] := k;
        end;
      end;
      pending[r][q] := pending[r][q] - 1;
      if pending[r][q] = 0 then
        owner[r][q] := 0;
      end;
    end;
  end;
end;

procedure clear_entry(e : Entry);
begin
  table[e].valid := false;
  undefine table[e].complete;
  undefine table[e].index;
  undefine table[e].op;
  undefine table[e].vd;
  undefine table[e].vs2;
  undefine table[e].kept;
  undefine table[e].sent;
  undefine table[e].back;
  undefine table[e].landed;
  undefine table[e].round;
  undefine table[e].write_back;
  undefine table[e].loaded;
  undefine table[e].gload_wait;
end;

startstate "reset"
begin
  undefine program;
  issued := 0;
  next_valid := false;
  undefine next;
  issue_valid := false;
  undefine issue_index;
  for e : Entry do
    undefine driven_source[e];
    undefine driven_consumed[e];
    undefine source_in[e];
    undefine consumed_in[e];
    written_out[e] := 0;
    done_out[e] := false;
    clear_entry(e);
  end;
  undefine reads;
  read_count := 0;
  for s : Stage do
    xbar[s].valid := false;
    undefine xbar[s].command;
  end;
  for r : Register do
    for p : Pass do
      for h : Half do
        data[r][p][h] := 0;
      end;
      owner[r][p] := 0;
      pending[r][p] := 0;
    end;
  end;
end;

-- MENU

function menu_op(choice : Menu) : Operation;
begin
  switch choice / 16
  case 0:
    return SLIDEUP;
  case 1:
    return SLIDEDOWN;
  case 2:
    return GATHER;
  case 3:
    return REVERSE;
  case 6:
    return SLIDEUP_PASS;
  case 7:
    return VL_ZERO;
  else
    return COMPRESS;
  end;
end;

function menu_vs2(choice : Menu) : Register;
begin
  switch (choice / 4) % 4
  case 0:
    return VB;
  case 1:
    return VX;
  case 2:
    return VA;
  else
    return VX;
  end;
end;

function fixed_choice(k : Index) : Menu;
begin
  if k = 1 then
    return 32;                                  -- gather VA from VB
  elsif PROGRAM = 1 then
    return 20;                                  -- slidedown VA from VX
  elsif PROGRAM = 2 then
    return 28;                                  -- slidedown VB from VX
  elsif PROGRAM = 3 then
    return 100;                                 -- slideup by a pass, VA from VX
  else
    return 116;                                 -- nothing to write to VA
  end;
end;

-- SEQUENCER

-- The menu holds every operation on every register pair, compress with one
-- or two destination passes, each with or without an outside producer of
-- vs2 and an outside reader of vd. An instruction with nothing to write
-- reads nothing, so it takes VX and no outside unit.
ruleset choice : Menu do
  rule "sequencer picks the next instruction"
    !next_valid & issued < PROGRAM_LENGTH
    & (menu_vs2(choice) != VX | choice % 2 = 0)
    & (menu_op(choice) != VL_ZERO | (menu_vs2(choice) = VX & choice % 4 = 0))
    & (PROGRAM = 0 | choice = fixed_choice(issued + 1))
  ==>
  begin
    next_valid := true;
    next.op := menu_op(choice);
    next.kept := choice / 16 = 5 ? 1 : NUM_PASSES;
    next.vd := (choice / 4) % 4 < 2 ? VA : VB;
    next.vs2 := menu_vs2(choice);
    next.outside_producer := choice % 2 = 1;
    next.outside_reader := (choice / 2) % 2 = 1;
  end;
end;

-- CYCLE

function in_motion() : boolean;
begin
  if issue_valid | read_count != 0 then
    return true;
  end;
  for s : Stage do
    if xbar[s].valid then
      return true;
    end;
  end;
  for e : Entry do
    if table[e].valid then
      if table[e].complete | table[e].write_back != 0 | table[e].gload_wait != 0 then
        return true;
      end;
      if source_in[e] != driven_source[e] | consumed_in[e] != driven_consumed[e] then
        return true;
      end;
      if written_out[e] != reported(e) then
        return true;
      end;
    elsif written_out[e] != 0 | done_out[e] then
      return true;
    end;
  end;
  return false;
end;

ruleset command : Choice; raise : Raise; stall : boolean do
  rule "cycle"
    (!stall | read_count != 0)
    & (raise = 0 | (table[(raise - 1) % NUM_ENTRIES].valid & !table[(raise - 1) % NUM_ENTRIES].complete))
    & (raise = 0 | raise > NUM_ENTRIES | driven_source[raise - 1] < NUM_PASSES)
    & (raise <= NUM_ENTRIES | driven_consumed[raise - 1 - NUM_ENTRIES] < NUM_PASSES)
    & (next_valid | command != NUM_ENTRIES | raise != 0 | in_motion())
    & (command = NUM_ENTRIES | may_send(command))
  ==>
  var
    e : Entry;
    p : Pass;
    k : Index;
    head : Command;
  begin
    -- seq_ output register
    for j : Entry do
      if table[j].valid then
        assert written(j) <= leading_written(j) | table[j].complete "written count ahead of the register file";
        for q : Pass do
          if q < reported(j) then
            for h : Half do
              assert data[table[j].vd][q][h] >= last_writer(table[j].index + 1, table[j].vd, q, h)
                "written count ahead of an older writer";
            end;
          end;
        end;
        written_out[j] := reported(j);
        done_out[j] := table[j].complete;
      else
        written_out[j] := 0;
        done_out[j] := false;
      end;
    end;

    -- retire completed entries
    for j : Entry do
      if table[j].valid & table[j].complete then
        clear_entry(j);
        undefine driven_source[j];
        undefine driven_consumed[j];
        undefine source_in[j];
        undefine consumed_in[j];
      end;
    end;

    -- crossbar writes land
    if xbar[XBAR_LATENCY].valid then
      e := xbar[XBAR_LATENCY].command.entry;
      land(table[e].index, table[e].op, table[e].kept, table[e].vd, xbar[XBAR_LATENCY].command.pass);
      table[e].landed := table[e].landed + 1;
    end;
    for s : Stage do
      if XBAR_LATENCY + 1 - s > 1 then
        xbar[XBAR_LATENCY + 1 - s] := xbar[XBAR_LATENCY - s];
      end;
    end;
    xbar[1].valid := false;
    undefine xbar[1].command;

    -- gather GLOAD status and write-back
    for j : Entry do
      if table[j].valid & table[j].op = GATHER & table[j].gload_wait != 0 then
        table[j].gload_wait := table[j].gload_wait - 1;
      end;
      if table[j].valid & table[j].op = GATHER & table[j].write_back != 0 then
        table[j].write_back := table[j].write_back - 1;
        if table[j].write_back = 0 then
          land(table[j].index, GATHER, NUM_PASSES, table[j].vd, table[j].round);
          table[j].round := table[j].round + 1;
          table[j].landed := table[j].round;
          table[j].loaded := false;
        end;
      end;
    end;

    -- read data returns in command order
    if read_count != 0 & !stall then
      head := reads[0];
      e := head.entry;
      read_pass(table[e].index, table[e].vs2, head.pass);
      table[e].back := table[e].back + 1;
      if table[e].op = GATHER then
        if table[e].back % NUM_PASSES = 0 then
          table[e].write_back := WRITE_BACK_LATENCY;
        end;
      else
        xbar[1].valid := true;
        xbar[1].command := head;
      end;
      for s : Slot do
        if s + 1 < READ_DEPTH then
          reads[s] := reads[s + 1];
        else
          undefine reads[s];
        end;
      end;
      read_count := read_count - 1;
    end;

    -- command bus, decided on the state at the start of the cycle
    if command != NUM_ENTRIES & table[command].op = GATHER & !table[command].loaded then
      table[command].loaded := true;
      table[command].gload_wait := GLOAD_LATENCY;
    elsif command != NUM_ENTRIES then
      p := table[command].sent % NUM_PASSES;
      read_pass(table[command].index, table[command].vs2, p);
      if table[command].op = GATHER then
        if p = 0 then
          claim(table[command].index, table[command].vd, table[command].round);
        end;
      else
        for q : Pass do
          if writes_pass(table[command].op, table[command].kept, p, q) then
            claim(table[command].index, table[command].vd, q);
          end;
        end;
      end;
      reads[read_count].entry := command;
      reads[read_count].pass := p;
      read_count := read_count + 1;
      table[command].sent := table[command].sent + 1;
    end;

    -- completion, held while an older block writer of vd still writes
    for j : Entry do
      if table[j].valid & !table[j].complete then
        if table[j].op = GATHER then
          table[j].complete := table[j].round = NUM_ROUNDS & !older_writer_busy(j);
        elsif FAULT = 7 & table[j].op = VL_ZERO then
          table[j].complete := true;
        else
          table[j].complete := table[j].landed = total_reads(table[j].op) & !older_writer_busy(j);
        end;
      end;
    end;

    -- seq_ input register
    if issue_valid then
      k := issue_index;
      e := k - 1;
      assert !table[e].valid "issue to an id in flight";
      table[e].valid := true;
      table[e].complete := false;
      table[e].index := k;
      table[e].op := program[k].op;
      table[e].vd := program[k].vd;
      table[e].vs2 := program[k].vs2;
      table[e].kept := program[k].kept;
      table[e].sent := 0;
      table[e].back := 0;
      table[e].landed := 0;
      table[e].round := 0;
      table[e].write_back := 0;
      table[e].loaded := false;
      table[e].gload_wait := 0;
      if table[e].op = VL_ZERO & (FAULT = 7 | !older_writer_busy(e)) then
        table[e].complete := true;
      end;
      issue_valid := false;
      undefine issue_index;
    end;
    for j : Entry do
      if table[j].valid then
        source_in[j] := driven_source[j];
        consumed_in[j] := driven_consumed[j];
      end;
    end;

    -- sequencer drives the next cycle
    if next_valid then
      issued := issued + 1;
      program[issued] := next;
      e := issued - 1;
      driven_source[e] := next.outside_producer ? 0 : NUM_PASSES;
      driven_consumed[e] := next.outside_reader ? 0 : NUM_PASSES;
      issue_valid := true;
      issue_index := issued;
      next_valid := false;
      undefine next;
    end;
    if raise != 0 & raise <= NUM_ENTRIES then
      driven_source[raise - 1] := driven_source[raise - 1] + 1;
    elsif raise > NUM_ENTRIES then
      driven_consumed[raise - 1 - NUM_ENTRIES] := driven_consumed[raise - 1 - NUM_ENTRIES] + 1;
    end;
  end;
end;

-- END OF PROGRAM

function program_complete() : boolean;
begin
  if issued != PROGRAM_LENGTH | next_valid | issue_valid | in_motion() then
    return false;
  end;
  for e : Entry do
    if table[e].valid then
      return false;
    end;
  end;
  return true;
end;

rule "program complete"
  program_complete()
==>
begin
end;

invariant "register file ends with the last writer of every pass"
  program_complete() ->
    forall r : Register do
      forall p : Pass do
        forall h : Half do
          data[r][p][h] = last_writer(PROGRAM_LENGTH + 1, r, p, h)
        end
      end
    end;
