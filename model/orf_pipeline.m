-- Bypass buffer, banks, arbiter and scoreboard of one partition under FMA and MOV traffic, cycle by cycle

const
  WARPS: 2;
  REGS: 2;
  BANKS: 2;
  ENTRIES: 3;
  SOURCES: 2;
  QUEUE_DEPTH: 2;
  FMA_DEPTH: 4;
  RELEASE_DELAY: 2;
  TRACKED_WARP: 0;
  TRACKED_REG: 0;
  MIXED_SOURCES: false;
  -- latency bound at this size: 5 edges from the port register to the FMA inputs, and one
  -- for the conflict of two sources in one bank (7 at full size, with a third source)
  BOUND: 6;

  -- planted faults, each set by make model-faults
  NO_RESULT_DROP: false;
  FREE_OVER_RESERVE: false;
  EARLY_RELEASE: false;
  FORCED_OVER_READ: false;

type
  warp_t: 0..WARPS-1;
  reg_t: 0..REGS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: -1..ENTRIES-1;
  value_t: 0..1;
  bank_set_t: array [bank_t] of boolean;
  state_t: enum { FREE, RESERVED, WRITTEN };

  source_t: record
    used: boolean;
    reg: reg_t;
    last: boolean;
    done: boolean;
  end;

  -- bounded: found the queue empty on arrival and, in P5, a free entry; age counts edges
  -- from the port register, which the operation leaves at the issue register's edge
  op_t: record
    valid: boolean;
    warp: warp_t;
    dest: reg_t;
    src: array [0..SOURCES-1] of source_t;
    bounded: boolean;
    age: 0..BOUND;
  end;

  tag_t: record
    valid: boolean;
    warp: warp_t;
    reg: reg_t;
  end;

  entry_rec_t: record
    state: state_t;
    warp: warp_t;
    reg: reg_t;
    value: value_t;
    age: entry_t;
  end;

  fma_t: record
    valid: boolean;
    entry: entry_t;
    result: value_t;
  end;

var
  -- top
  issue: op_t;
  credits: 0..QUEUE_DEPTH;
  pending: array [warp_t] of array [reg_t] of boolean;
  report: array [1..RELEASE_DELAY] of tag_t;

  -- partition
  queue: array [0..QUEUE_DEPTH-1] of op_t;
  credit_pulse: boolean;
  p4: op_t;
  p5: op_t;
  fma: array [1..FMA_DEPTH] of fma_t;
  buffer: array [entry_t] of entry_rec_t;
  bank: array [warp_t] of array [reg_t] of value_t;

  -- ghost state: newest value in program order, and registers past their last read
  arch: array [warp_t] of array [reg_t] of value_t;
  dead: array [warp_t] of array [reg_t] of boolean;


-- helpers

function bank_of(w: warp_t; r: reg_t): bank_t;
begin
  return (w + r) % BANKS;
end;

function holds(e: entry_t; w: warp_t; r: reg_t): boolean;
begin
  if buffer[e].state = FREE then
    return false;
  endif;
  return buffer[e].warp = w & buffer[e].reg = r;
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

-- The write-back candidate is the oldest written entry outside the avoided banks, or the
-- oldest written entry when every written entry lies in them
function writeback_candidate(avoid: bank_set_t): slot_t;
var
  best: slot_t;
  outside: boolean;
begin
  outside := false;
  for e: entry_t do
    if buffer[e].state = WRITTEN then
      if !avoid[bank_of(buffer[e].warp, buffer[e].reg)] then
        outside := true;
      endif;
    endif;
  endfor;
  best := -1;
  for e: entry_t do
    if buffer[e].state = WRITTEN then
      if !outside | !avoid[bank_of(buffer[e].warp, buffer[e].reg)] then
        if best = -1 then
          best := e;
        elsif buffer[e].age < buffer[best].age then
          best := e;
        endif;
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

-- a collected source keeps nothing else, so that equal operations merge
procedure collect(var source: source_t);
begin
  undefine source;
  source.used := true;
  source.done := true;
end;

procedure clear_tag(var t: tag_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine buffer[e];
  buffer[e].state := FREE;
end;

-- Values are kept for one register only and are 0 elsewhere. Swapping the warps, the
-- registers, or both maps every register onto every other and keeps the bank sharing.
function tracked(w: warp_t; r: reg_t): boolean;
begin
  return w = TRACKED_WARP & r = TRACKED_REG;
end;

function tracked_dispatch(): boolean;
begin
  if p5.valid then
    return tracked(p5.warp, p5.dest);
  endif;
  return false;
end;

function queue_use(): 0..QUEUE_DEPTH+2;
var n: 0..QUEUE_DEPTH+2;
begin
  n := 0;
  if issue.valid then
    n := n + 1;
  endif;
  if credit_pulse then
    n := n + 1;
  endif;
  for i := 0 to QUEUE_DEPTH-1 do
    if queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function drained(): boolean;
begin
  if issue.valid | p4.valid | p5.valid | credit_pulse | queue[0].valid then
    return false;
  endif;
  for i := 1 to FMA_DEPTH do
    if fma[i].valid then
      return false;
    endif;
  endfor;
  for w: warp_t do
    for r: reg_t do
      if pending[w][r] then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;


-- one clock edge

procedure release_bound(var op: op_t);
begin
  if op.valid then
    op.bounded := false;
    undefine op.age;
  endif;
end;

procedure grow_older(var op: op_t);
begin
  if op.valid then
    if op.bounded then
      if op.age < BOUND then
        op.age := op.age + 1;
      endif;
    endif;
  endif;
end;

procedure tick(operation: op_t; result: value_t);
var
  busy: bank_set_t;
  needed: bank_set_t;
  avoid: bank_set_t;
  arrives_alone: boolean;
  freed: array [entry_t] of boolean;
  candidate: slot_t;
  reserve: slot_t;
  forced: slot_t;
  early: slot_t;
  hit: slot_t;
  dispatch: boolean;
  p4_go: boolean;
  room: boolean;
  leave: boolean;
  read_bank: boolean;
  taken: boolean;
  b: bank_t;
  age: 0..ENTRIES;
  next_credits: 0..QUEUE_DEPTH+1;
  new_report: tag_t;
  released: tag_t;
  index: 0..RELEASE_DELAY;
begin
  for i: bank_t do
    busy[i] := false;
    needed[i] := false;
    avoid[i] := false;
  endfor;
  for e: entry_t do
    freed[e] := false;
  endfor;
  reserve := -1;
  forced := -1;
  early := -1;
  clear_tag(new_report);
  arrives_alone := !queue[0].valid;

  -- banks that the P3 operation still needs, hits included, whether or not it reads
  -- without this dispatch
  if queue[0].valid then
    for s := 0 to SOURCES-1 do
      if queue[0].src[s].used & !queue[0].src[s].done then
        avoid[bank_of(queue[0].warp, queue[0].src[s].reg)] := true;
      endif;
    endfor;
    if !(p4.valid & p5.valid) then
      needed := avoid;
    endif;
  endif;
  candidate := writeback_candidate(avoid);

  -- P5 entry choice. A dispatch that finds no free entry waits on its own account, and its
  -- forced write-back waits while the P3 operation still needs that bank.
  if p5.valid then
    for e: entry_t do
      if reserve = -1 then
        if buffer[e].state = FREE then
          reserve := e;
        endif;
      endif;
    endfor;
    if reserve = -1 then
      release_bound(p5);
      if candidate != -1 then
        b := bank_of(buffer[candidate].warp, buffer[candidate].reg);
        if FORCED_OVER_READ | !needed[b] then
          forced := candidate;
          reserve := candidate;
          busy[b] := true;
        endif;
      else
        -- Every entry is reserved, a wait that eight entries never meet, so the operations
        -- behind it are not held to the bound.
        release_bound(p4);
        for i := 0 to QUEUE_DEPTH-1 do
          release_bound(queue[i]);
        endfor;
        release_bound(issue);
      endif;
    endif;
  endif;
  dispatch := reserve != -1;

  -- P3 tag match and bank reads, held while both collector slots are taken
  p4_go := p4.valid & (!p5.valid | dispatch);
  room := !p4.valid | p4_go;
  leave := false;
  read_bank := false;
  if queue[0].valid & room then
    alias op: queue[0] do
      leave := true;
      for s := 0 to SOURCES-1 do
        if op.src[s].used & !op.src[s].done then
          hit := -1;
          for e: entry_t do
            if holds(e, op.warp, op.src[s].reg) then
              assert buffer[e].state = WRITTEN "P3 matched an entry whose result is not written";
              hit := e;
            endif;
          endfor;
          if hit != -1 then
            assert buffer[hit].value = arch[op.warp][op.src[s].reg] "stale value read from the buffer";
            if op.src[s].last then
              freed[hit] := true;
            endif;
            collect(op.src[s]);
          else
            b := bank_of(op.warp, op.src[s].reg);
            if !busy[b] then
              busy[b] := true;
              read_bank := true;
              assert bank[op.warp][op.src[s].reg] = arch[op.warp][op.src[s].reg] "stale value read from the bank";
              collect(op.src[s]);
            endif;
          endif;
        endif;
        if op.src[s].used then
          if !op.src[s].done then
            leave := false;
          endif;
        endif;
      endfor;
    endalias;
  endif;

  -- early write-back into an idle bank
  if forced = -1 & candidate != -1 & free_entries() <= 1 then
    b := bank_of(buffer[candidate].warp, buffer[candidate].reg);
    if !busy[b] then
      busy[b] := true;
      early := candidate;
    endif;
  endif;

  -- bank writes
  if forced != -1 then
    bank[buffer[forced].warp][buffer[forced].reg] := buffer[forced].value;
    freed[forced] := true;
  endif;
  if early != -1 then
    bank[buffer[early].warp][buffer[early].reg] := buffer[early].value;
    freed[early] := true;
  endif;

  -- rule 1 drops
  if dispatch & !NO_RESULT_DROP then
    for e: entry_t do
      if holds(e, p5.warp, p5.dest) then
        assert buffer[e].state = WRITTEN "dispatch dropped a reserved entry";
        freed[e] := true;
      endif;
    endfor;
  endif;

  -- frees, then the F4 write
  for e: entry_t do
    if freed[e] then
      clear_entry(e);
    endif;
  endfor;
  if fma[FMA_DEPTH].valid then
    alias e: fma[FMA_DEPTH].entry do
      assert buffer[e].state = RESERVED "F4 result lost its entry";
      buffer[e].state := WRITTEN;
      buffer[e].value := fma[FMA_DEPTH].result;
    endalias;
  endif;
  for i := FMA_DEPTH to 2 by -1 do
    fma[i] := fma[i-1];
  endfor;
  undefine fma[1];
  fma[1].valid := false;

  -- renumber ages of the survivors
  for e: entry_t do
    if buffer[e].state != FREE then
      age := 0;
      for f: entry_t do
        if buffer[f].state != FREE then
          if buffer[f].age < buffer[e].age then
            age := age + 1;
          endif;
        endif;
      endfor;
      buffer[e].age := age;
    endif;
  endfor;

  -- dispatch reserves its entry; it outranks a free of the same entry in this cycle
  if dispatch then
    for s := 0 to SOURCES-1 do
      if p5.src[s].used then
        assert p5.src[s].done "dispatch with an operand missing";
      endif;
    endfor;
    assert buffer[reserve].state = FREE "reserved entry still in use";
    age := ENTRIES - free_entries();
    buffer[reserve].state := RESERVED;
    buffer[reserve].warp := p5.warp;
    buffer[reserve].reg := p5.dest;
    buffer[reserve].age := age;
    fma[1].valid := true;
    fma[1].entry := reserve;
    fma[1].result := result;
    arch[p5.warp][p5.dest] := result;
    new_report.valid := true;
    new_report.warp := p5.warp;
    new_report.reg := p5.dest;
  endif;
  if FREE_OVER_RESERVE & forced != -1 then
    clear_entry(forced);
  endif;

  -- pipeline moves
  if dispatch then
    clear_op(p5);
  endif;
  if p4_go then
    p5 := p4;
    clear_op(p4);
  endif;
  -- an operation with no bank read in its last P3 cycle is complete at once and skips P4
  if leave then
    if !read_bank & !p5.valid then
      p5 := queue[0];
    else
      p4 := queue[0];
    endif;
    for i := 0 to QUEUE_DEPTH-2 do
      queue[i] := queue[i+1];
    endfor;
    clear_op(queue[QUEUE_DEPTH-1]);
  endif;
  for i := 0 to QUEUE_DEPTH-1 do
    grow_older(queue[i]);
  endfor;
  grow_older(p4);
  grow_older(p5);
  -- the operation ahead counts as in the queue at the edge at which it leaves P3
  if issue.valid then
    taken := false;
    for i := 0 to QUEUE_DEPTH-1 do
      if !taken & !queue[i].valid then
        queue[i] := issue;
        queue[i].bounded := issue.bounded & arrives_alone;
        if queue[i].bounded then
          queue[i].age := 2;
        endif;
        taken := true;
      endif;
    endfor;
    assert taken "instruction queue overflow";
    clear_op(issue);
  endif;

  -- scoreboard release of a dispatched result
  if EARLY_RELEASE then
    released := report[RELEASE_DELAY-1];
    clear_tag(report[RELEASE_DELAY-1]);
  else
    released := report[RELEASE_DELAY];
  endif;
  index := RELEASE_DELAY;
  while index > 1 do
    report[index] := report[index-1];
    index := index - 1;
  endwhile;
  report[1] := new_report;
  if released.valid then
    assert pending[released.warp][released.reg] "dispatch report for a register that is not pending";
    pending[released.warp][released.reg] := false;
  endif;

  -- T1 issue, checked by the rule's guard
  next_credits := credits;
  if credit_pulse then
    next_credits := next_credits + 1;
  endif;
  credit_pulse := leave;
  if operation.valid then
    for s := 0 to SOURCES-1 do
      if operation.src[s].used then
        if operation.src[s].last then
          dead[operation.warp][operation.src[s].reg] := true;
        endif;
      endif;
    endfor;
    pending[operation.warp][operation.dest] := true;
    dead[operation.warp][operation.dest] := false;
    issue := operation;
    next_credits := next_credits - 1;
  endif;
  assert next_credits <= QUEUE_DEPTH "instruction queue credit overflow";
  credits := next_credits;
end;


-- environment: the program and the clock

procedure build(var op: op_t; w: warp_t; d: reg_t; a: 0..REGS; a_last: boolean; c: 0..REGS; c_last: boolean);
begin
  clear_op(op);
  op.valid := true;
  op.warp := w;
  op.dest := d;
  op.bounded := true;
  for s := 0 to SOURCES-1 do
    op.src[s].used := false;
  endfor;
  if a != 0 then
    op.src[0].used := true;
    op.src[0].reg := a - 1;
    op.src[0].last := a_last;
    op.src[0].done := false;
  endif;
  if c != 0 then
    op.src[1].used := true;
    op.src[1].reg := c - 1;
    op.src[1].last := c_last;
    op.src[1].done := false;
  endif;
end;

-- The program is chosen as it issues. Holding an operation at T1 for some cycles is the
-- same as issuing nothing for those cycles and then that operation. A MOV is an FMA
-- with source A only.
ruleset a: 0..REGS; c: 0..REGS; a_last: boolean; c_last: boolean; w: warp_t; d: reg_t; v: value_t do
  rule "clock and issue"
    (MIXED_SOURCES | c = 0 | c = a)
    & (a != 0 | !a_last) & (c != 0 | !c_last)
    & !(a != 0 & a = c & a_last & c_last)
    & credits > 0
    & (v = 0 | tracked_dispatch())
    & (a = 0 | (!dead[w][a-1] & !pending[w][a-1]))
    & (c = 0 | (!dead[w][c-1] & !pending[w][c-1]))
    & !pending[w][d]
  ==>
  var op: op_t;
  begin
    build(op, w, d, a, a_last, c, c_last);
    tick(op, v);
  endrule;
endruleset;

ruleset v: value_t do
  rule "clock"
    v = 0 | tracked_dispatch()
  ==>
  var none: op_t;
  begin
    clear_op(none);
    tick(none, v);
  endrule;
endruleset;


startstate "reset"
begin
  clear_op(issue);
  credits := QUEUE_DEPTH;
  credit_pulse := false;
  for i := 1 to RELEASE_DELAY do
    clear_tag(report[i]);
  endfor;
  for i := 0 to QUEUE_DEPTH-1 do
    clear_op(queue[i]);
  endfor;
  clear_op(p4);
  clear_op(p5);
  for i := 1 to FMA_DEPTH do
    undefine fma[i];
    fma[i].valid := false;
  endfor;
  for e: entry_t do
    clear_entry(e);
  endfor;
  for w: warp_t do
    for r: reg_t do
      bank[w][r] := 0;
      arch[w][r] := 0;
      dead[w][r] := false;
      pending[w][r] := false;
    endfor;
  endfor;
end;


-- properties

invariant "one entry per register"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & buffer[e].state != FREE & buffer[f].state != FREE)
      -> !(buffer[e].warp = buffer[f].warp & buffer[e].reg = buffer[f].reg)
    endforall
  endforall;

invariant "no value lost when drained"
  drained() ->
  forall w: warp_t do
    forall r: reg_t do
      dead[w][r]
      | (exists e: entry_t do holds(e, w, r) & buffer[e].value = arch[w][r] endexists)
      | (!(exists e: entry_t do holds(e, w, r) endexists) & bank[w][r] = arch[w][r])
    endforall
  endforall;

invariant "credits match the queue"
  credits + queue_use() = QUEUE_DEPTH;

invariant "an operation that meets the conditions is at the FMA inputs within the bound"
  (forall i: 0..QUEUE_DEPTH-1 do
     queue[i].valid -> (queue[i].bounded -> queue[i].age < BOUND)
   endforall)
  & (p4.valid -> (p4.bounded -> p4.age < BOUND))
  & (p5.valid -> (p5.bounded -> p5.age < BOUND));
