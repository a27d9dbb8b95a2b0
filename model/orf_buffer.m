-- Bypass buffer, banks, arbiter, load returns and scoreboard of one partition, cycle by cycle

const
  WARPS: 2;
  REGS: 2;
  BANKS: 2;
  ENTRIES: 3;
  SOURCES: 2;
  QUEUE_DEPTH: 2;
  LSQ_DEPTH: 1;
  RETURN_QUEUE_DEPTH: 1;
  RETURN_BUFFER_DEPTH: 1;
  FMA_DEPTH: 4;
  RELEASE_DELAY: 2;
  TRACKED_WARP: 0;
  TRACKED_REG: 0;
  LOADS: false;
  STORES: false;
  MIXED_SOURCES: false;

type
  warp_t: 0..WARPS-1;
  reg_t: 0..REGS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: -1..ENTRIES-1;
  value_t: 0..1;
  kind_t: enum { FMA, LOAD, STORE };
  state_t: enum { FREE, RESERVED, WRITTEN };
  load_t: enum { NO_LOAD, ISSUED, QUEUED, AT_LSU, RETURNING };

  source_t: record
    used: boolean;
    reg: reg_t;
    last: boolean;
    done: boolean;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    warp: warp_t;
    dest: reg_t;
    src: array [0..SOURCES-1] of source_t;
  end;

  pending_t: array [warp_t] of array [reg_t] of boolean;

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

  beat_t: record
    valid: boolean;
    load: boolean;
    warp: warp_t;
    reg: reg_t;
  end;

var
  -- top
  issue: op_t;
  credits: 0..QUEUE_DEPTH;
  pending: pending_t;
  report: array [1..RELEASE_DELAY] of tag_t;
  load_state: array [warp_t] of array [reg_t] of load_t;
  load_value: array [warp_t] of array [reg_t] of value_t;
  return_in: tag_t;
  return_buffer: array [0..RETURN_BUFFER_DEPTH-1] of tag_t;
  return_credits: 0..RETURN_QUEUE_DEPTH;

  -- partition
  queue: array [0..QUEUE_DEPTH-1] of op_t;
  credit_pulse: boolean;
  p4: op_t;
  p5: op_t;
  fma: array [1..FMA_DEPTH] of fma_t;
  buffer: array [entry_t] of entry_rec_t;
  bank: array [warp_t] of array [reg_t] of value_t;
  lsq: array [0..LSQ_DEPTH-1] of beat_t;
  return_queue: array [0..RETURN_QUEUE_DEPTH-1] of tag_t;
  return_done: tag_t;

  -- value of the newest writer that has dispatched or returned, and dead registers in program order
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

function lsq_free(): 0..LSQ_DEPTH;
var n: 0..LSQ_DEPTH;
begin
  n := 0;
  for i := 0 to LSQ_DEPTH-1 do
    if !lsq[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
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

procedure push_beat(load: boolean; w: warp_t; r: reg_t);
var placed: boolean;
begin
  placed := false;
  for i := 0 to LSQ_DEPTH-1 do
    if !placed & !lsq[i].valid then
      lsq[i].valid := true;
      lsq[i].load := load;
      if load then
        lsq[i].warp := w;
        lsq[i].reg := r;
      endif;
      placed := true;
    endif;
  endfor;
  assert placed "load-store queue overflow";
end;

-- Values are kept for one register only and are 0 elsewhere. Swapping the warps, the
-- registers, or both maps every register onto every other and keeps the bank sharing.
function tracked(w: warp_t; r: reg_t): boolean;
begin
  return w = TRACKED_WARP & r = TRACKED_REG;
end;

function fma_dispatch(): boolean;
begin
  if p5.valid & p5.kind = FMA then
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
  if issue.valid | p4.valid | p5.valid | credit_pulse then
    return false;
  endif;
  if queue[0].valid | return_in.valid | return_done.valid then
    return false;
  endif;
  for i := 1 to FMA_DEPTH do
    if fma[i].valid then
      return false;
    endif;
  endfor;
  for i := 1 to RELEASE_DELAY do
    if report[i].valid then
      return false;
    endif;
  endfor;
  for w: warp_t do
    for r: reg_t do
      if pending[w][r] | load_state[w][r] != NO_LOAD then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;


-- one clock edge

procedure tick(lsu_ready: boolean; operation: op_t; result: value_t);
var
  busy: array [bank_t] of boolean;
  freed: array [entry_t] of boolean;
  oldest: slot_t;
  reserve: slot_t;
  forced: slot_t;
  early: slot_t;
  hit: slot_t;
  dispatch: boolean;
  p4_go: boolean;
  room: boolean;
  leave: boolean;
  written: boolean;
  sent: boolean;
  taken: boolean;
  need: 0..2;
  b: bank_t;
  age: 0..ENTRIES;
  next_credits: 0..QUEUE_DEPTH+1;
  next_return_credits: 0..RETURN_QUEUE_DEPTH+1;
  sent_tag: tag_t;
  done_tag: tag_t;
  new_report: tag_t;
  released: tag_t;
  top_pop: boolean;
  index: 0..8;
begin
  for i: bank_t do
    busy[i] := false;
  endfor;
  for e: entry_t do
    freed[e] := false;
  endfor;
  oldest := oldest_written();
  reserve := -1;
  forced := -1;
  early := -1;
  clear_tag(new_report);

  -- P5 dispatch decision
  dispatch := false;
  if p5.valid then
    if p5.kind = FMA then
      for e: entry_t do
        if reserve = -1 then
          if buffer[e].state = FREE | holds(e, p5.warp, p5.dest) then
            reserve := e;
          endif;
        endif;
      endfor;
      if reserve = -1 & oldest != -1 then
        forced := oldest;
        reserve := oldest;
        busy[bank_of(buffer[forced].warp, buffer[forced].reg)] := true;
      endif;
      -- at full size four reservations never fill eight entries, so this wait is unreachable there
      dispatch := reserve != -1;
    else
      if p5.kind = LOAD then
        need := 1;
      else
        need := 2;
      endif;
      dispatch := lsq_free() >= need;
    endif;
  endif;

  -- P3 tag match and bank reads, frozen while P5 holds
  p4_go := p4.valid & (!p5.valid | dispatch);
  room := !p4.valid | p4_go;
  leave := false;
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
          assert load_state[op.warp][op.src[s].reg] = NO_LOAD | load_state[op.warp][op.src[s].reg] = ISSUED
            "read ahead of an older load's return";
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

  -- load-return write, third in the arbiter order
  written := false;
  if return_queue[0].valid then
    b := bank_of(return_queue[0].warp, return_queue[0].reg);
    if !busy[b] then
      busy[b] := true;
      written := true;
    endif;
  endif;

  -- early write-back into an idle bank
  if forced = -1 & oldest != -1 & free_entries() <= 1 then
    b := bank_of(buffer[oldest].warp, buffer[oldest].reg);
    if !busy[b] then
      busy[b] := true;
      early := oldest;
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
  clear_tag(done_tag);
  if written then
    alias t: return_queue[0] do
      assert load_state[t.warp][t.reg] = RETURNING "load return written with no load outstanding";
      bank[t.warp][t.reg] := load_value[t.warp][t.reg];
      arch[t.warp][t.reg] := load_value[t.warp][t.reg];
      for e: entry_t do
        if holds(e, t.warp, t.reg) then
          assert buffer[e].state = WRITTEN "load return dropped a reserved entry";
          freed[e] := true;
        endif;
      endfor;
      done_tag := t;
    endalias;
  endif;

  -- rule 1 drops
  if dispatch & p5.kind = FMA then
    for e: entry_t do
      if holds(e, p5.warp, p5.dest) then
        assert buffer[e].state = WRITTEN "dispatch dropped a reserved entry";
        freed[e] := true;
      endif;
    endfor;
  endif;

  -- free, then F4 write, then reserve; a reservation outranks a free in the same cycle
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

  -- dispatch
  if dispatch then
    for s := 0 to SOURCES-1 do
      if p5.src[s].used then
        assert p5.src[s].done "dispatch with an operand missing";
      endif;
    endfor;
    if p5.kind = FMA then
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
  endif;

  -- load-store port, then load-store queue push
  if lsu_ready & lsq[0].valid then
    if lsq[0].load then
      assert load_state[lsq[0].warp][lsq[0].reg] = QUEUED "load beat with no load outstanding";
      load_state[lsq[0].warp][lsq[0].reg] := AT_LSU;
    endif;
    index := 0;
    while index < LSQ_DEPTH-1 do
      lsq[index] := lsq[index+1];
      index := index + 1;
    endwhile;
    undefine lsq[LSQ_DEPTH-1];
    lsq[LSQ_DEPTH-1].valid := false;
  endif;
  if dispatch & p5.kind = LOAD then
    assert load_state[p5.warp][p5.dest] = ISSUED "load dispatched twice";
    load_state[p5.warp][p5.dest] := QUEUED;
    push_beat(true, p5.warp, p5.dest);
  endif;
  if dispatch & p5.kind = STORE then
    push_beat(false, 0, 0);
    push_beat(false, 0, 0);
  endif;

  -- pipeline moves
  if dispatch then
    clear_op(p5);
  endif;
  if p4_go then
    p5 := p4;
    clear_op(p4);
  endif;
  if leave then
    p4 := queue[0];
    for i := 0 to QUEUE_DEPTH-2 do
      queue[i] := queue[i+1];
    endfor;
    clear_op(queue[QUEUE_DEPTH-1]);
  endif;
  if issue.valid then
    taken := false;
    for i := 0 to QUEUE_DEPTH-1 do
      if !taken & !queue[i].valid then
        queue[i] := issue;
        taken := true;
      endif;
    endfor;
    assert taken "instruction queue overflow";
    clear_op(issue);
  endif;

  -- scoreboard release of a dispatched result
  released := report[RELEASE_DELAY];
  index := RELEASE_DELAY;
  while index > 1 do
    report[index] := report[index-1];
    index := index - 1;
  endwhile;
  report[1] := new_report;
  if released.valid then
    assert pending[released.warp][released.reg] "dispatch report for a register that is not pending";
    assert load_state[released.warp][released.reg] = NO_LOAD "dispatch report for a load destination";
    pending[released.warp][released.reg] := false;
  endif;

  -- load-return credit and scoreboard release
  next_return_credits := return_credits;
  if return_done.valid then
    alias t: return_done do
      assert pending[t.warp][t.reg] & load_state[t.warp][t.reg] = RETURNING "return report for a register with no load";
      pending[t.warp][t.reg] := false;
      load_state[t.warp][t.reg] := NO_LOAD;
      undefine load_value[t.warp][t.reg];
    endalias;
    next_return_credits := next_return_credits + 1;
  endif;
  return_done := done_tag;

  -- top return path: buffered returns first, else straight from the input register
  sent := false;
  top_pop := false;
  clear_tag(sent_tag);
  if return_credits > 0 then
    if return_buffer[0].valid then
      sent_tag := return_buffer[0];
      top_pop := true;
      sent := true;
    elsif return_in.valid then
      sent_tag := return_in;
      clear_tag(return_in);
      sent := true;
    endif;
  endif;
  if top_pop then
    index := 0;
    while index < RETURN_BUFFER_DEPTH-1 do
      return_buffer[index] := return_buffer[index+1];
      index := index + 1;
    endwhile;
    clear_tag(return_buffer[RETURN_BUFFER_DEPTH-1]);
  endif;
  if return_in.valid then
    taken := false;
    for i := 0 to RETURN_BUFFER_DEPTH-1 do
      if !taken & !return_buffer[i].valid then
        return_buffer[i] := return_in;
        taken := true;
      endif;
    endfor;
    if taken then
      clear_tag(return_in);
    endif;
  endif;
  if written then
    index := 0;
    while index < RETURN_QUEUE_DEPTH-1 do
      return_queue[index] := return_queue[index+1];
      index := index + 1;
    endwhile;
    clear_tag(return_queue[RETURN_QUEUE_DEPTH-1]);
  endif;
  if sent then
    assert next_return_credits > 0 "load return sent without a credit";
    next_return_credits := next_return_credits - 1;
    taken := false;
    for i := 0 to RETURN_QUEUE_DEPTH-1 do
      if !taken & !return_queue[i].valid then
        return_queue[i] := sent_tag;
        taken := true;
      endif;
    endfor;
    assert taken "load-return queue overflow";
  endif;
  return_credits := next_return_credits;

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
    if operation.kind != STORE then
      pending[operation.warp][operation.dest] := true;
      dead[operation.warp][operation.dest] := false;
    endif;
    if operation.kind = LOAD then
      load_state[operation.warp][operation.dest] := ISSUED;
    endif;
    issue := operation;
    next_credits := next_credits - 1;
  endif;
  assert next_credits <= QUEUE_DEPTH "instruction queue credit overflow";
  credits := next_credits;
end;


-- environment: the program, the load-store unit and the clock

procedure build(var op: op_t; kind: kind_t; w: warp_t; d: reg_t;
                a: 0..REGS; a_last: boolean; c: 0..REGS; c_last: boolean);
begin
  clear_op(op);
  op.valid := true;
  op.kind := kind;
  op.warp := w;
  if kind != STORE then
    op.dest := d;
  endif;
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

-- The program is chosen as it issues. Holding an operation at T1 for some cycles is
-- the same as issuing nothing for those cycles and then that operation.
ruleset kind: kind_t; w: warp_t; d: reg_t; a: 0..REGS; a_last: boolean; c: 0..REGS; c_last: boolean;
        lsu_ready: boolean; v: value_t do
  rule "clock and issue"
    credits > 0
    & (v = 0 | fma_dispatch())
    & (!lsu_ready | lsq[0].valid)
    & (a != 0 | !a_last) & (c != 0 | !c_last)
    & (kind != LOAD | LOADS) & (kind != STORE | STORES)
    & (kind = FMA | (c = 0 & !c_last))
    & (kind != LOAD | (a = 0 & !a_last))
    & (kind != STORE | d = 0)
    & (a = 0 | !dead[w][a-1])
    & (c = 0 | !dead[w][c-1])
    & (MIXED_SOURCES | c = 0 | c = a)
    & !(a != 0 & a = c & a_last & c_last)
    & (a = 0 | !pending[w][a-1])
    & (c = 0 | !pending[w][c-1])
    & (kind = STORE | !pending[w][d])
  ==>
  var op: op_t;
  begin
    build(op, kind, w, d, a, a_last, c, c_last);
    tick(lsu_ready, op, v);
  endrule;
endruleset;

ruleset w: warp_t; r: reg_t; v: value_t do
  rule "load returns"
    load_state[w][r] = AT_LSU & !return_in.valid & (v = 0 | tracked(w, r))
  ==>
  begin
    load_state[w][r] := RETURNING;
    load_value[w][r] := v;
    return_in.valid := true;
    return_in.warp := w;
    return_in.reg := r;
  endrule;
endruleset;

ruleset lsu_ready: boolean; v: value_t do
  rule "clock"
    (v = 0 | fma_dispatch()) & (!lsu_ready | lsq[0].valid)
  ==>
  var none: op_t;
  begin
    clear_op(none);
    tick(lsu_ready, none, v);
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
  clear_tag(return_in);
  for i := 0 to RETURN_BUFFER_DEPTH-1 do
    clear_tag(return_buffer[i]);
  endfor;
  return_credits := RETURN_QUEUE_DEPTH;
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
  for i := 0 to LSQ_DEPTH-1 do
    undefine lsq[i];
    lsq[i].valid := false;
  endfor;
  for i := 0 to RETURN_QUEUE_DEPTH-1 do
    clear_tag(return_queue[i]);
  endfor;
  clear_tag(return_done);
  for w: warp_t do
    for r: reg_t do
      bank[w][r] := 0;
      arch[w][r] := 0;
      dead[w][r] := false;
      pending[w][r] := false;
      load_state[w][r] := NO_LOAD;
      undefine load_value[w][r];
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

