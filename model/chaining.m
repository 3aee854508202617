const
  NUM_IDS : 2;
  NUM_PASSES : 2;
  PROGRAM_LENGTH : 3;

  -- FAULT selects a deliberately broken variant: 0 is the design as specified,
  -- 1 clears seq_vd_written_o at the next issue instead of after done,
  -- 2 leaves earlier lane writers out of seq_vd_consumed_i,
  -- 3 counts a source pass as consumed when its read is requested,
  -- 4 counts a gather source pass as consumed after its first read.
  FAULT : 0;

type
  Id : 0..NUM_IDS-1;
  Pass : 0..NUM_PASSES-1;
  Count : 0..NUM_PASSES;
  Index : 1..PROGRAM_LENGTH;
  Tag : 0..PROGRAM_LENGTH;
  Bound : 0..PROGRAM_LENGTH+1;
  Register : enum {VA, VB, VX};                 -- VX has no writer
  Kind : enum {LANE_WRITE, LANE_READ, SLIDE, GATHER};
  Phase : enum {INDEX_LOAD, STREAM, WRITE_BACK};

  Instruction : record
    kind : Kind;
    vd : Register;
    vs : Register;
  end;

  SequencerEntry : record
    active : boolean;
    count : Count;                 -- lane passes performed
    pending : boolean;             -- lane write holds its pass
    id : Id;
  end;

  BlockEntry : record
    busy : boolean;
    index : Index;
    kind : Kind;
    vd : Register;
    vs : Register;
    vs2_written : Count;           -- input register copies
    vs1_written : Count;
    vd_consumed : Count;
    read_requested : boolean;
    read_count : Count;
    consumed : Count;
    write_requested : boolean;
    written : Count;
    phase : Phase;
    round : Count;
    stream : Count;
    done : boolean;
  end;

var
  program : array [Index] of Instruction;
  issued : Tag;
  sequencer : array [Index] of SequencerEntry;
  id_owner : array [Id] of Tag;
  seen_written : array [Id] of Count;

  issue_valid : boolean;
  issue_id : Id;
  issue_index : Index;

  block : array [Id] of BlockEntry;
  written_out : array [Id] of Count;

  data : array [Register] of array [Pass] of Tag;
  owner : array [Register] of array [Pass] of Tag;

-- PROGRAM ORDER

function writes(k : Index; r : Register) : boolean;
begin
  return program[k].kind != LANE_READ & program[k].vd = r;
end;

function reads(k : Index; r : Register) : boolean;
begin
  return program[k].kind != LANE_WRITE & program[k].vs = r;
end;

function on_block(k : Index) : boolean;
begin
  return program[k].kind = SLIDE | program[k].kind = GATHER;
end;

function last_writer(k : Bound; r : Register) : Tag;
var
  tag : Tag;
begin
  tag := 0;
  for j : Index do
    if j < k & j <= issued then
      if writes(j, r) then
        tag := j;
      end;
    end;
  end;
  return tag;
end;

-- SEQUENCER WATERMARKS

function source_written(k : Index) : Count;
var
  level : Count;
begin
  level := NUM_PASSES;
  for j : Index do
    if j < k & sequencer[j].active & program[j].kind = LANE_WRITE & program[j].vd = program[k].vs then
      if sequencer[j].count < level then
        level := sequencer[j].count;
      end;
    end;
  end;
  return level;
end;

function dest_consumed(k : Index) : Count;
var
  level : Count;
begin
  level := NUM_PASSES;
  for j : Index do
    if j < k & sequencer[j].active then
      if (program[j].kind = LANE_READ & program[j].vs = program[k].vd)
         | (FAULT != 2 & program[j].kind = LANE_WRITE & program[j].vd = program[k].vd) then
        if sequencer[j].count < level then
          level := sequencer[j].count;
        end;
      end;
    end;
  end;
  return level;
end;

-- Lane instructions chain on the block only through seq_vd_written_o and
-- seq_done_o, because the block reports no consumption of its sources.
function lane_may_write(k : Index; p : Pass) : boolean;
var
  r : Register;
begin
  r := program[k].vd;
  for j : Index do
    if j < k & sequencer[j].active then
      if on_block(j) then
        if program[j].vs = r then
          return false;
        end;
        if program[j].vd = r & seen_written[sequencer[j].id] <= p then
          return false;
        end;
      else
        if (writes(j, r) | reads(j, r)) & sequencer[j].count <= p then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function lane_may_read(k : Index; p : Pass) : boolean;
var
  r : Register;
begin
  r := program[k].vs;
  for j : Index do
    if j < k & sequencer[j].active & writes(j, r) then
      if on_block(j) then
        if seen_written[sequencer[j].id] <= p then
          return false;
        end;
      else
        if sequencer[j].count <= p then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- BLOCK SCOREBOARD

function own_written(e : Id) : Count;
begin
  if block[e].kind = SLIDE then
    return block[e].written;
  elsif block[e].done then
    return NUM_PASSES;
  else
    return 0;
  end;
end;

function own_consumed(e : Id) : Count;
begin
  if block[e].kind = SLIDE | FAULT = 4 then
    return block[e].consumed;
  elsif block[e].done then
    return NUM_PASSES;
  else
    return 0;
  end;
end;

function source_ready(e : Id; r : Register; p : Pass) : boolean;
begin
  for j : Id do
    if block[j].busy & block[j].index < block[e].index & block[j].vd = r & own_written(j) <= p then
      return false;
    end;
  end;
  return true;
end;

function dest_ready(e : Id; p : Pass) : boolean;
var
  r : Register;
begin
  r := block[e].vd;
  if block[e].vd_consumed <= p then
    return false;
  end;
  for j : Id do
    if block[j].busy & block[j].index < block[e].index then
      if block[j].vs = r & own_consumed(j) <= p then
        return false;
      end;
      if block[j].vd = r & own_written(j) <= p then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure read_pass(k : Index; r : Register; p : Pass);
begin
  assert data[r][p] = last_writer(k, r) "reader saw a value other than the last earlier writer's";
end;

procedure claim_pass(k : Index; r : Register; p : Pass);
begin
  assert owner[r][p] = 0 "two writers hold one pass";
  owner[r][p] := k;
end;

procedure write_pass(k : Index; r : Register; p : Pass);
begin
  assert data[r][p] < k "write out of program order";
  data[r][p] := k;
  owner[r][p] := 0;
end;

procedure clear_entry(e : Id);
begin
  block[e].busy := false;
  undefine block[e].index;
  undefine block[e].kind;
  undefine block[e].vd;
  undefine block[e].vs;
  undefine block[e].vs2_written;
  undefine block[e].vs1_written;
  undefine block[e].vd_consumed;
  undefine block[e].read_requested;
  undefine block[e].read_count;
  undefine block[e].consumed;
  undefine block[e].write_requested;
  undefine block[e].written;
  undefine block[e].phase;
  undefine block[e].round;
  undefine block[e].stream;
  undefine block[e].done;
end;

procedure finish_entry(e : Id);
begin
  block[e].done := true;
  block[e].consumed := NUM_PASSES;
  written_out[e] := NUM_PASSES;
end;

startstate "reset"
begin
  undefine program;
  issued := 0;
  for k : Index do
    sequencer[k].active := false;
    sequencer[k].count := 0;
    sequencer[k].pending := false;
    undefine sequencer[k].id;
  end;
  for e : Id do
    id_owner[e] := 0;
    seen_written[e] := 0;
    written_out[e] := 0;
    clear_entry(e);
  end;
  issue_valid := false;
  undefine issue_id;
  undefine issue_index;
  for r : Register do
    for p : Pass do
      data[r][p] := 0;
      owner[r][p] := 0;
    end;
  end;
end;

-- SEQUENCER ISSUE

ruleset kind : Kind; vd : Register; vs : Register do
  rule "issue to lanes"
    issued < PROGRAM_LENGTH
    & ((kind = LANE_WRITE & vs = vd) | (kind = LANE_READ & vd = vs))
    & vd != VX
  ==>
  begin
    issued := issued + 1;
    program[issued].kind := kind;
    program[issued].vd := vd;
    program[issued].vs := vs;
    sequencer[issued].active := true;
  end;
end;

ruleset kind : Kind; vd : Register; vs : Register; id : Id do
  rule "issue to block"
    issued < PROGRAM_LENGTH
    & (kind = SLIDE | kind = GATHER)
    & vd != vs
    & vd != VX
    & !issue_valid
    & id_owner[id] = 0
  ==>
  begin
    issued := issued + 1;
    program[issued].kind := kind;
    program[issued].vd := vd;
    program[issued].vs := vs;
    sequencer[issued].active := true;
    sequencer[issued].id := id;
    id_owner[id] := issued;
    issue_valid := true;
    issue_id := id;
    issue_index := issued;
  end;
end;

-- SEQ_ INPUT REGISTER

function inputs_changed() : boolean;
begin
  for e : Id do
    if block[e].busy & id_owner[e] != 0 then
      if block[e].vs2_written != source_written(id_owner[e])
         | block[e].vs1_written != source_written(id_owner[e])
         | block[e].vd_consumed != dest_consumed(id_owner[e]) then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "input register"
  issue_valid | inputs_changed()
==>
var
  k : Index;
begin
  for e : Id do
    if block[e].busy then
      assert id_owner[e] = block[e].index "watermark driven for another instruction";
      assert source_written(block[e].index) >= block[e].vs2_written "seq_vs2_written_i fell";
      assert dest_consumed(block[e].index) >= block[e].vd_consumed "seq_vd_consumed_i fell";
      block[e].vs2_written := source_written(block[e].index);
      block[e].vs1_written := source_written(block[e].index);
      block[e].vd_consumed := dest_consumed(block[e].index);
    end;
  end;

  if issue_valid then
    assert !block[issue_id].busy "issue to an id in flight";
    k := issue_index;
    block[issue_id].busy := true;
    block[issue_id].index := k;
    block[issue_id].kind := program[k].kind;
    block[issue_id].vd := program[k].vd;
    block[issue_id].vs := program[k].vs;
    block[issue_id].vs2_written := source_written(k);
    block[issue_id].vs1_written := source_written(k);
    block[issue_id].vd_consumed := dest_consumed(k);
    block[issue_id].consumed := 0;
    block[issue_id].write_requested := false;
    block[issue_id].done := false;
    if program[k].kind = SLIDE then
      block[issue_id].read_requested := false;
      block[issue_id].read_count := 0;
      block[issue_id].written := 0;
    else
      block[issue_id].phase := INDEX_LOAD;
      block[issue_id].round := 0;
      block[issue_id].stream := 0;
    end;
    if FAULT = 1 then
      written_out[issue_id] := 0;
    end;
    issue_valid := false;
    undefine issue_id;
    undefine issue_index;
  end;
end;

-- SEQ_ OUTPUT REGISTER

function outputs_changed() : boolean;
begin
  for e : Id do
    if written_out[e] != seen_written[e] | (block[e].busy & block[e].done) then
      return true;
    end;
  end;
  return false;
end;

rule "output register"
  outputs_changed()
==>
var
  k : Index;
begin
  for e : Id do
    if id_owner[e] = 0 then
      assert written_out[e] = 0 "vd_written for an id not in flight";
    else
      assert written_out[e] >= seen_written[e] "seq_vd_written_o fell";
    end;
    seen_written[e] := written_out[e];
  end;

  for e : Id do
    if block[e].busy & block[e].done then
      assert id_owner[e] = block[e].index "done for an id not in flight";
      assert written_out[e] = NUM_PASSES "done before every pass was reported written";
      k := block[e].index;
      sequencer[k].active := false;
      undefine sequencer[k].id;
      id_owner[e] := 0;
      seen_written[e] := 0;
      clear_entry(e);
      if FAULT != 1 then
        written_out[e] := 0;
      end;
    end;
  end;
end;

-- LANE UNITS

ruleset k : Index do
  rule "lane write request"
    k <= issued & sequencer[k].active & program[k].kind = LANE_WRITE
    & !sequencer[k].pending & sequencer[k].count < NUM_PASSES
    & lane_may_write(k, sequencer[k].count)
  ==>
  begin
    claim_pass(k, program[k].vd, sequencer[k].count);
    sequencer[k].pending := true;
  end;

  rule "lane write perform"
    k <= issued & sequencer[k].active & program[k].kind = LANE_WRITE & sequencer[k].pending
  ==>
  begin
    write_pass(k, program[k].vd, sequencer[k].count);
    sequencer[k].pending := false;
    sequencer[k].count := sequencer[k].count + 1;
    if sequencer[k].count = NUM_PASSES then
      sequencer[k].active := false;
    end;
  end;

  rule "lane read"
    k <= issued & sequencer[k].active & program[k].kind = LANE_READ
    & sequencer[k].count < NUM_PASSES
    & lane_may_read(k, sequencer[k].count)
  ==>
  begin
    read_pass(k, program[k].vs, sequencer[k].count);
    sequencer[k].count := sequencer[k].count + 1;
    if sequencer[k].count = NUM_PASSES then
      sequencer[k].active := false;
    end;
  end;
end;

-- BLOCK SLIDE

ruleset e : Id do
  rule "slide read request"
    block[e].busy & block[e].kind = SLIDE & !block[e].done
    & !block[e].read_requested & block[e].read_count < NUM_PASSES
    & block[e].vs2_written > block[e].read_count
    & source_ready(e, block[e].vs, block[e].read_count)
  ==>
  begin
    block[e].read_requested := true;
    if FAULT = 3 then
      block[e].consumed := block[e].read_count + 1;
    end;
  end;

  rule "slide read return"
    block[e].busy & block[e].kind = SLIDE & block[e].read_requested
  ==>
  begin
    read_pass(block[e].index, block[e].vs, block[e].read_count);
    block[e].read_requested := false;
    block[e].read_count := block[e].read_count + 1;
    block[e].consumed := block[e].read_count;
  end;

  rule "slide write request"
    block[e].busy & block[e].kind = SLIDE & !block[e].done
    & !block[e].write_requested & block[e].written < block[e].read_count
    & dest_ready(e, block[e].written)
  ==>
  begin
    claim_pass(block[e].index, block[e].vd, block[e].written);
    block[e].write_requested := true;
  end;

  rule "slide write perform"
    block[e].busy & block[e].kind = SLIDE & block[e].write_requested
  ==>
  begin
    write_pass(block[e].index, block[e].vd, block[e].written);
    block[e].write_requested := false;
    block[e].written := block[e].written + 1;
    written_out[e] := block[e].written;
    if block[e].written = NUM_PASSES then
      finish_entry(e);
    end;
  end;
end;

-- BLOCK GATHER

-- One round per destination pass. The index of round r is pass r of vs1,
-- and vs1 is the source register itself, so the gather reads every source
-- pass three times.
ruleset e : Id do
  rule "gather index load"
    block[e].busy & block[e].kind = GATHER & !block[e].done
    & block[e].phase = INDEX_LOAD
    & block[e].vs1_written > block[e].round
    & source_ready(e, block[e].vs, block[e].round)
  ==>
  begin
    read_pass(block[e].index, block[e].vs, block[e].round);
    block[e].phase := STREAM;
  end;

  rule "gather stream"
    block[e].busy & block[e].kind = GATHER & !block[e].done
    & block[e].phase = STREAM
    & block[e].vs2_written > block[e].stream
    & source_ready(e, block[e].vs, block[e].stream)
  ==>
  begin
    read_pass(block[e].index, block[e].vs, block[e].stream);
    block[e].stream := block[e].stream + 1;
    if block[e].consumed < block[e].stream then
      block[e].consumed := block[e].stream;
    end;
    if block[e].stream = NUM_PASSES then
      block[e].phase := WRITE_BACK;
    end;
  end;

  rule "gather write request"
    block[e].busy & block[e].kind = GATHER & !block[e].done
    & block[e].phase = WRITE_BACK & !block[e].write_requested
    & dest_ready(e, block[e].round)
  ==>
  begin
    claim_pass(block[e].index, block[e].vd, block[e].round);
    block[e].write_requested := true;
  end;

  rule "gather write perform"
    block[e].busy & block[e].kind = GATHER & block[e].write_requested
  ==>
  begin
    write_pass(block[e].index, block[e].vd, block[e].round);
    block[e].write_requested := false;
    block[e].round := block[e].round + 1;
    block[e].stream := 0;
    block[e].phase := INDEX_LOAD;
    if block[e].round = NUM_PASSES then
      finish_entry(e);
    end;
  end;
end;

-- END OF PROGRAM

function program_complete() : boolean;
begin
  if issued != PROGRAM_LENGTH | issue_valid then
    return false;
  end;
  for k : Index do
    if sequencer[k].active then
      return false;
    end;
  end;
  for e : Id do
    if block[e].busy then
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
        data[r][p] = last_writer(PROGRAM_LENGTH + 1, r)
      end
    end;
