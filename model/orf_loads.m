-- Load path of one partition and the top, as messages with no clock

const
  REGS: 3;
  ENTRIES: 2;
  QUEUE_DEPTH: 2;

  -- planted faults, each set by make model-faults
  NO_RETURN_DROP: false;
  EARLY_LOAD_CLEAR: false;
  LOST_RETURN_CREDIT: false;

type
  reg_t: 0..REGS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: -1..ENTRIES-1;
  kind_t: enum { FMA, LOAD };
  state_t: enum { FREE, RESERVED, WRITTEN };
  load_t: enum { NO_LOAD, ISSUED, QUEUED, AT_LSU, RETURNING };

  op_t: record
    valid: boolean;
    kind: kind_t;
    dest: reg_t;
    read: boolean;
    source: reg_t;
    last: boolean;
  end;

  tag_t: record
    valid: boolean;
    reg: reg_t;
  end;

  entry_rec_t: record
    state: state_t;
    reg: reg_t;
    value: boolean;
    age: entry_t;
  end;

var
  -- top
  pending: array [reg_t] of boolean;
  return_in: tag_t;
  return_buffer: tag_t;
  return_credit: boolean;

  -- partition
  queue: array [0..QUEUE_DEPTH-1] of op_t;
  p5: op_t;
  buffer: array [entry_t] of entry_rec_t;
  bank: array [reg_t] of boolean;
  lsq: tag_t;
  return_queue: tag_t;
  done: tag_t;

  -- ghost state: where each load is, the newest value in program order (one bit that
  -- flips with every write), and registers past their last read
  load_state: array [reg_t] of load_t;
  arch: array [reg_t] of boolean;
  dead: array [reg_t] of boolean;


-- helpers

function holds(e: entry_t; r: reg_t): boolean;
begin
  return buffer[e].state != FREE & buffer[e].reg = r;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if buffer[e].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function oldest_written(): slot_t;
var best: slot_t;
begin
  best := -1;
  for e: entry_t do
    if buffer[e].state = WRITTEN then
      if best = -1 then
        best := e;
      elsif buffer[e].age < buffer[best].age then
        best := e;
      endif;
    endif;
  endfor;
  return best;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_tag(var t: tag_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_entry(e: entry_t);
var age: entry_t;
begin
  age := buffer[e].age;
  undefine buffer[e];
  buffer[e].state := FREE;
  for f: entry_t do
    if buffer[f].state != FREE & buffer[f].age > age then
      buffer[f].age := buffer[f].age - 1;
    endif;
  endfor;
end;

procedure write_back(e: entry_t);
begin
  bank[buffer[e].reg] := buffer[e].value;
  clear_entry(e);
end;

procedure post(var t: tag_t; r: reg_t);
begin
  assert !t.valid "message overwritten";
  t.valid := true;
  t.reg := r;
end;

function drained(): boolean;
begin
  if queue[0].valid | p5.valid then
    return false;
  endif;
  for e: entry_t do
    if buffer[e].state = RESERVED then
      return false;
    endif;
  endfor;
  for r: reg_t do
    if pending[r] then
      return false;
    endif;
  endfor;
  return true;
end;


-- T1: the program is chosen as it issues

ruleset kind: kind_t; d: reg_t; a: 0..REGS; last: boolean do
  rule "issue"
    (a != 0 | !last)
    & !queue[QUEUE_DEPTH-1].valid
    & (a = 0 | (!dead[a-1] & !pending[a-1]))
    & !pending[d]
  ==>
  var placed: boolean;
  begin
    if a != 0 & last then
      dead[a-1] := true;
    endif;
    dead[d] := false;
    pending[d] := true;
    if kind = LOAD then
      load_state[d] := ISSUED;
    endif;
    placed := false;
    for i := 0 to QUEUE_DEPTH-1 do
      if !placed & !queue[i].valid then
        queue[i].valid := true;
        queue[i].kind := kind;
        queue[i].dest := d;
        queue[i].read := a != 0;
        if a != 0 then
          queue[i].source := a - 1;
          queue[i].last := last;
        endif;
        placed := true;
      endif;
    endfor;
  endrule;
endruleset;


-- P3: tag match or bank read, then into the collector

rule "read operand"
  queue[0].valid & !p5.valid
==>
var hit: slot_t;
begin
  alias op: queue[0] do
    if op.read then
      assert load_state[op.source] = NO_LOAD | load_state[op.source] = ISSUED "read ahead of an older load's return";
      hit := -1;
      for e: entry_t do
        if holds(e, op.source) then
          assert buffer[e].state = WRITTEN "P3 matched an entry whose result is not written";
          hit := e;
        endif;
      endfor;
      if hit != -1 then
        assert buffer[hit].value = arch[op.source] "stale value read from the buffer";
        if op.last then
          clear_entry(hit);
        endif;
      else
        assert bank[op.source] = arch[op.source] "stale value read from the bank";
      endif;
    endif;
    p5 := op;
    undefine p5.source;
    undefine p5.last;
    p5.read := false;
  endalias;
  for i := 0 to QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  clear_op(queue[QUEUE_DEPTH-1]);
end;


-- P5 dispatch

rule "dispatch to the FMA"
  p5.valid & p5.kind = FMA & (free_entries() > 0 | oldest_written() != -1)
==>
var reserve: slot_t;
begin
  reserve := -1;
  for e: entry_t do
    if reserve = -1 & buffer[e].state = FREE then
      reserve := e;
    endif;
  endfor;
  if reserve = -1 then
    reserve := oldest_written();
    write_back(reserve);
  endif;
  for e: entry_t do
    if holds(e, p5.dest) then
      assert buffer[e].state = WRITTEN "dispatch dropped a reserved entry";
      clear_entry(e);
    endif;
  endfor;
  arch[p5.dest] := !arch[p5.dest];
  buffer[reserve].state := RESERVED;
  buffer[reserve].reg := p5.dest;
  buffer[reserve].value := arch[p5.dest];
  buffer[reserve].age := ENTRIES - 1 - free_entries();
  clear_op(p5);
end;

rule "dispatch to the load-store queue"
  p5.valid & p5.kind = LOAD & !lsq.valid
==>
begin
  assert load_state[p5.dest] = ISSUED "load dispatched twice";
  load_state[p5.dest] := QUEUED;
  post(lsq, p5.dest);
  clear_op(p5);
end;


-- F4 result write; the scoreboard releases the destination no later than this

ruleset e: entry_t do
  rule "result written"
    buffer[e].state = RESERVED
  ==>
  begin
    assert pending[buffer[e].reg] & load_state[buffer[e].reg] = NO_LOAD "result for a register that is not pending";
    buffer[e].state := WRITTEN;
    pending[buffer[e].reg] := false;
  endrule;
endruleset;

rule "early write-back"
  free_entries() <= 1 & oldest_written() != -1
==>
begin
  write_back(oldest_written());
end;


-- load-store unit: takes beats, returns loads in any order

rule "load beat"
  lsq.valid
==>
begin
  assert load_state[lsq.reg] = QUEUED "load beat with no load outstanding";
  load_state[lsq.reg] := AT_LSU;
  clear_tag(lsq);
end;

ruleset r: reg_t do
  rule "load return"
    load_state[r] = AT_LSU & !return_in.valid
  ==>
  begin
    load_state[r] := RETURNING;
    post(return_in, r);
  endrule;
endruleset;


-- top return path: the buffer drains first, and a return goes straight on only past an
-- empty buffer

procedure send(r: reg_t);
begin
  assert return_credit "load return sent without a credit";
  return_credit := false;
  post(return_queue, r);
  if EARLY_LOAD_CLEAR then
    post(done, r);
  endif;
end;

rule "send buffered return"
  return_buffer.valid & return_credit
==>
begin
  send(return_buffer.reg);
  clear_tag(return_buffer);
end;

rule "send return"
  return_in.valid & !return_buffer.valid & return_credit
==>
begin
  send(return_in.reg);
  clear_tag(return_in);
end;

rule "buffer return"
  return_in.valid & !return_buffer.valid & !return_credit
==>
begin
  post(return_buffer, return_in.reg);
  clear_tag(return_in);
end;


-- partition: load-return write into the bank, which drops every buffer entry of the register

rule "return written"
  return_queue.valid
==>
begin
  alias r: return_queue.reg do
    assert load_state[r] = RETURNING "load return written with no load outstanding";
    arch[r] := !arch[r];
    bank[r] := arch[r];
    if !NO_RETURN_DROP then
      for e: entry_t do
        if holds(e, r) then
          assert buffer[e].state = WRITTEN "load return dropped a reserved entry";
          clear_entry(e);
        endif;
      endfor;
    endif;
    if !EARLY_LOAD_CLEAR then
      post(done, r);
    endif;
  endalias;
  clear_tag(return_queue);
end;


-- top: return report, credit and scoreboard release

rule "return report"
  done.valid
==>
begin
  alias r: done.reg do
    assert pending[r] & load_state[r] = RETURNING "return report for a register with no load";
    pending[r] := false;
    load_state[r] := NO_LOAD;
  endalias;
  assert !return_credit "return credit overflow";
  return_credit := !LOST_RETURN_CREDIT;
  clear_tag(done);
end;


startstate "reset"
begin
  clear_tag(return_in);
  clear_tag(return_buffer);
  return_credit := true;
  for i := 0 to QUEUE_DEPTH-1 do
    clear_op(queue[i]);
  endfor;
  clear_op(p5);
  for e: entry_t do
    undefine buffer[e];
    buffer[e].state := FREE;
  endfor;
  clear_tag(lsq);
  clear_tag(return_queue);
  clear_tag(done);
  for r: reg_t do
    pending[r] := false;
    bank[r] := false;
    arch[r] := false;
    dead[r] := false;
    load_state[r] := NO_LOAD;
  endfor;
end;


-- properties

invariant "one entry per register"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & buffer[e].state != FREE & buffer[f].state != FREE) -> buffer[e].reg != buffer[f].reg
    endforall
  endforall;

invariant "no value lost when drained"
  drained() ->
  forall r: reg_t do
    dead[r]
    | (exists e: entry_t do holds(e, r) & buffer[e].value = arch[r] endexists)
    | (!(exists e: entry_t do holds(e, r) endexists) & bank[r] = arch[r])
  endforall;
