const
  WAYS: 2;
  LINES: 3;                       -- all in one set
  STREAMS: 2;                     -- stream s maps to class s
  POOL: 3;                        -- posted credits, commit queue entries
  INPUT: 2;                       -- slice input queue
  ENTRIES: 2;                     -- pending-write entries

  -- ring registers, bit w of a mask is way w
  MASK_A: 1;
  MASK_B: 2;
  LIMIT_A: 1;
  LIMIT_B: 1;
  TABLE: 2;                       -- claim table entries, at most WAYS

  PARTIAL: false;                 -- partial writes arrive
  RECALLS: true;                  -- the home agent recalls lines

  -- rules under check; false or 0 reproduces a counterexample
  DECODE_ZERO: true;              -- mask 0 reads as all ways, limit 0 as one
  RESERVE_VICTIM: true;           -- a miss reserves its victim at its first decision
  SET_RULE: 2;                    -- park behind: 0 nothing, 1 way waiters, 2 any parked write
  FREE_SLOT_AT_GRANT: true;       -- false frees a claim slot at the push
  MERGE_IN_OWN_SLOT: true;        -- false reads a partial hit's old data in S3
  RECLAIM_WAITS: true;            -- false claims again at the withdraw, full table or not

type
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  Stream: 0..STREAMS-1;
  Class: 0..STREAMS-1;
  Tag: scalarset(POOL);
  Age: 0..POOL-1;
  EntryId: 0..ENTRIES-1;
  Mask: 0..3;

  Write: record                   -- commit queue entry in the top
    valid: boolean;
    stream: Stream;
    line: Line;
    full: boolean;
    age: Age;                     -- older writes still in the queue
    ready: boolean;
  end;

  OpKind: enum { OP_NONE, OP_WRITE, OP_REPLAY, OP_RECALL, OP_RECLAIM };
  Op: record
    kind: OpKind;
    tag: Tag;                     -- write and replay
    entry: EntryId;               -- replay
    line: Line;                   -- recall
    hit: boolean;                 -- S1 results
    way: Way;                     -- also the way whose line a reclaim claims again
    line_busy: boolean;
    older_line: boolean;
    set_block: boolean;
  end;

  TagEntry: record
    valid: boolean;
    line: Line;
    owned: boolean;
    partial: boolean;
  end;

  Claim: record                   -- claim table, one line a way here
    valid: boolean;
    tag: Tag;
    class: Class;
    granted: boolean;             -- only while slots are freed at the push
  end;

  CleanState: enum { C_NONE, C_READY, C_COMMITTED, C_WITHDRAW, C_RECLAIM };
  Clean: record                   -- clean queue, a pending push a way
    state: CleanState;
    tag: Tag;
    full: boolean;
  end;

  Cause: enum { P_LINE, P_SET, P_WAY, P_SLOT };
  Pending: record
    valid: boolean;
    tag: Tag;
    cause: Cause;
    reserved: boolean;
    way: Way;
  end;

  RecallState: enum { R_NONE, R_QUEUED, R_PIPE, R_WITHDRAW, R_WAIT_PUSH };
  Recall: record
    state: RecallState;
    line: Line;
    way: Way;
    tag: Tag;                     -- the write withdrawn
    edges: 0..4;                  -- since the withdraw left the slice
  end;

  Merge: record                   -- read-modify-write of a partial hit
    valid: boolean;
    way: Way;
    read_done: boolean;
    write_next: boolean;
  end;

  Go: record
    valid: boolean;
    tag: Tag;
  end;

  Inputs: record                  -- what the link partners send in a cycle
    arrive: boolean;
    stream: Stream;
    line: Line;
    full: boolean;
    recall: boolean;
    recall_line: Line;
    grant: 0..WAYS;               -- way + 1 of the claim granted
    credit: boolean;              -- an LLC credit is free
  end;

var
  odd: boolean;                   -- even cycles read the SRAMs, odd ones write
  writes: array [Tag] of Write;
  input: array [0..INPUT-1] of Tag;
  input_count: 0..INPUT;
  s1: Op;
  s2: Op;
  tags: array [Way] of TagEntry;
  lru: Way;                       -- way to replace first
  claims: array [Way] of Claim;
  cleans: array [Way] of Clean;
  pending: array [EntryId] of Pending;
  recall: Recall;
  merge: Merge;
  go_top: Go;                     -- push_go in the top's output register
  go_slice: Go;                   -- push_go captured, push read not yet made
  authorized: boolean;            -- the slice got push_go in the last cycle
  oldest_committed: boolean;      -- the last cycle committed the oldest write
  env: Inputs;                    -- only set inside a clock step

-- RING REGISTERS

function way_mask(c: Class): Mask;
var m: Mask;
begin
  m := (c = 0) ? MASK_A : MASK_B;
  if m = 0 & DECODE_ZERO then
    m := 3;
  endif;
  return m;
end;

function claim_limit(c: Class): 0..8;
var n: 0..8;
begin
  n := (c = 0) ? LIMIT_A : LIMIT_B;
  if n = 0 & DECODE_ZERO then
    n := 1;
  endif;
  return n;
end;

function in_mask(m: Mask; w: Way): boolean;
begin
  if w = 0 then
    return m % 2 = 1;
  else
    return m >= 2;
  endif;
end;

-- TABLE LOOKUPS

function find_line(l: Line): Way;
begin
  for w: Way do
    if tags[w].valid then
      if tags[w].line = l then
        return w;
      endif;
    endif;
  endfor;
  error "line not in the set";
end;

function holds_line(l: Line): boolean;
begin
  return exists w: Way do tags[w].valid & tags[w].line = l endexists;
end;

function recall_on(w: Way): boolean;
begin
  return (recall.state = R_WITHDRAW | recall.state = R_WAIT_PUSH) & recall.way = w;
end;

-- an open claim, a pending push or a recall in progress
function way_in_flight(w: Way): boolean;
begin
  return claims[w].valid | cleans[w].state != C_NONE | recall_on(w);
end;

function reserved_by_other(w: Way; self: EntryId; replay: boolean): boolean;
begin
  return exists e: EntryId do
    pending[e].valid & pending[e].reserved & pending[e].way = w
    & !(replay & e = self)
  endexists;
end;

function way_busy(w: Way; self: EntryId; replay: boolean): boolean;
begin
  return way_in_flight(w) | reserved_by_other(w, self, replay);
end;

function line_busy(l: Line): boolean;
begin
  if holds_line(l) then
    return way_in_flight(find_line(l));
  endif;
  return false;
end;

function open_claims(c: Class): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if claims[w].valid & !claims[w].granted & claims[w].class = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function table_count(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if claims[w].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a claim of the class may start: the class is below its limit and the table has a free entry
function claim_slot(c: Class): boolean;
begin
  return open_claims(c) < claim_limit(c) & table_count() < TABLE;
end;

-- a withdrawn write that waits to claim again and may do so now
function reclaim_ready(w: Way): boolean;
begin
  return cleans[w].state = C_RECLAIM & claim_slot(writes[cleans[w].tag].stream);
end;

function reclaim_in_flight(w: Way): boolean;
begin
  return (s1.kind = OP_RECLAIM & s1.way = w) | (s2.kind = OP_RECLAIM & s2.way = w);
end;

function any_reclaim(): boolean;
begin
  return exists w: Way do reclaim_ready(w) & !reclaim_in_flight(w) endexists;
end;

function free_way(c: Class; self: EntryId; replay: boolean): boolean;
begin
  return exists w: Way do
    in_mask(way_mask(c), w) & !way_busy(w, self, replay)
  endexists;
end;

-- the LRU bit matters only where a class has more than one way
function multi_way(): boolean;
begin
  return exists c: Class do way_mask(c) = 3 endexists;
end;

procedure touch(w: Way);
begin
  if multi_way() then
    lru := (w = 0) ? 1 : 0;
  endif;
end;

-- least recently used free way of the class
function victim(c: Class; self: EntryId; replay: boolean): Way;
begin
  if in_mask(way_mask(c), lru) & !way_busy(lru, self, replay) then
    return lru;
  endif;
  for w: Way do
    if in_mask(way_mask(c), w) & !way_busy(w, self, replay) then
      return w;
    endif;
  endfor;
  error "no free way";
end;

function older(a: Tag; b: Tag): boolean;
begin
  return writes[a].age < writes[b].age;
end;

-- an older parked write to the same line
function older_parked_line(t: Tag; l: Line): boolean;
begin
  return exists e: EntryId do
    pending[e].valid & pending[e].tag != t & older(pending[e].tag, t)
    & writes[pending[e].tag].line = l
  endexists;
end;

-- an older parked write to the set that a later write must queue behind
function older_parked_set(t: Tag): boolean;
begin
  return exists e: EntryId do
    pending[e].valid & pending[e].tag != t & older(pending[e].tag, t)
    & (SET_RULE = 2 | (SET_RULE = 1 & pending[e].cause = P_WAY))
  endexists;
end;

function in_flight_entry(e: EntryId): boolean;
begin
  return (s1.kind = OP_REPLAY & s1.entry = e) | (s2.kind = OP_REPLAY & s2.entry = e);
end;

function replay_ready(e: EntryId): boolean;
var t: Tag; c: Class;
begin
  if !pending[e].valid | in_flight_entry(e) then
    return false;
  endif;
  t := pending[e].tag;
  c := writes[t].stream;
  switch pending[e].cause
  case P_LINE:
    return !line_busy(writes[t].line) & !older_parked_line(t, writes[t].line);
  case P_SET:
    return !older_parked_set(t) & !older_parked_line(t, writes[t].line);
  case P_WAY:
    return free_way(c, e, true);
  case P_SLOT:
    return claim_slot(c);
  endswitch;
end;

function any_ready(): boolean;
begin
  return exists e: EntryId do replay_ready(e) endexists;
end;

function oldest_ready(): EntryId;
var best: EntryId; found: boolean;
begin
  found := false;
  for e: EntryId do
    if replay_ready(e) then
      if !found then
        best := e;
        found := true;
      elsif older(pending[e].tag, pending[best].tag) then
        best := e;
      endif;
    endif;
  endfor;
  assert found "no replay ready";
  return best;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryId do
    if !pending[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- TOP COMMIT QUEUE

function stream_head(t: Tag): boolean;
begin
  return !exists u: Tag do
    writes[u].valid & writes[u].stream = writes[t].stream & older(u, t)
  endexists;
end;

function can_commit(t: Tag): boolean;
begin
  return writes[t].valid & writes[t].ready & stream_head(t);
end;

function next_commit(): Tag;
var best: Tag; found: boolean;
begin
  found := false;
  for t: Tag do
    if can_commit(t) then
      if !found then
        best := t;
        found := true;
      elsif older(t, best) then
        best := t;
      endif;
    endif;
  endfor;
  return best;
end;

procedure retire(t: Tag);
begin
  for u: Tag do
    if writes[u].valid & older(t, u) then
      writes[u].age := writes[u].age - 1;
    endif;
  endfor;
  undefine writes[t];
  writes[t].valid := false;
end;

procedure report_ready(t: Tag);
begin
  assert writes[t].valid & !writes[t].ready "second ready report of one write";
  writes[t].ready := true;
end;

function clean_of(t: Tag): Way;
begin
  for w: Way do
    if cleans[w].state != C_NONE then
      if cleans[w].tag = t then
        return w;
      endif;
    endif;
  endfor;
  error "push_go for a write with no pending push";
end;

-- SLICE ACTIONS

procedure clear_op(var op: Op);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure free_entry(e: EntryId);
begin
  undefine pending[e];
  pending[e].valid := false;
end;

-- a replay keeps its entry and any way it reserved
procedure park(op: Op; cause: Cause; var e: EntryId);
begin
  if op.kind = OP_REPLAY then
    e := op.entry;
  else
    assert free_entries() > 0 "no pending entry for a parked write";
    for f: EntryId do
      if !pending[f].valid then
        e := f;
      endif;
    endfor;
    pending[e].valid := true;
    pending[e].tag := op.tag;
    pending[e].reserved := false;
  endif;
  pending[e].cause := cause;
end;

procedure invalidate(w: Way);
begin
  undefine tags[w];
  tags[w].valid := false;
end;

procedure start_push_entry(w: Way; t: Tag);
begin
  cleans[w].state := C_READY;
  cleans[w].tag := t;
  cleans[w].full := writes[t].full;
  report_ready(t);
end;

-- S2 decision for a write, at its arrival or a replay
procedure decide_write(op: Op);
var t: Tag; c: Class; l: Line; w: Way; e: EntryId; replay: boolean;
    reserved: boolean;
begin
  t := op.tag;
  c := writes[t].stream;
  l := writes[t].line;
  replay := op.kind = OP_REPLAY;
  e := 0;
  reserved := false;
  if replay then
    e := op.entry;
    reserved := pending[e].reserved;
  endif;

  if op.older_line | op.line_busy then
    park(op, P_LINE, e);
  elsif op.set_block then
    park(op, P_SET, e);
  elsif op.hit then
    w := op.way;
    assert tags[w].valid & tags[w].line = l & tags[w].owned "hit on a line that is not owned";
    assert !reserved "hit by a write that reserved a way";
    if writes[t].full then
      tags[w].partial := false;
    else
      assert !merge.valid "partial hit while a merge is in progress";
      merge.valid := true;
      merge.way := w;
      merge.read_done := MERGE_IN_OWN_SLOT;
      merge.write_next := false;
    endif;
    start_push_entry(w, t);
    touch(w);
    if replay then
      free_entry(e);
    endif;
  else
    if reserved then
      w := pending[e].way;
    elsif free_way(c, e, replay) then
      w := victim(c, e, replay);
    else
      park(op, P_WAY, e);
      return;
    endif;
    if !claim_slot(c) then
      park(op, P_SLOT, e);
      -- the clean victim is dropped when the way is reserved
      if RESERVE_VICTIM & !reserved then
        invalidate(w);
        pending[e].reserved := true;
        pending[e].way := w;
      endif;
      return;
    endif;
    assert !way_in_flight(w) "victim way busy";
    tags[w].valid := true;
    tags[w].line := l;
    tags[w].owned := false;
    tags[w].partial := !writes[t].full;
    claims[w].valid := true;
    claims[w].tag := t;
    claims[w].class := c;
    claims[w].granted := false;
    touch(w);
    if replay then
      free_entry(e);
    endif;
  endif;
end;

-- S2 decision for a claim made again after a withdraw
procedure decide_reclaim(op: Op);
var w: Way; t: Tag;
begin
  w := op.way;
  assert cleans[w].state = C_RECLAIM "claim again of a line with no withdrawn write";
  t := cleans[w].tag;
  if claim_slot(writes[t].stream) then
    undefine cleans[w];
    cleans[w].state := C_NONE;
    claims[w].valid := true;
    claims[w].tag := t;
    claims[w].class := writes[t].stream;
    claims[w].granted := false;
  endif;
end;

-- S2 decision for a recall
procedure decide_recall(op: Op);
var w: Way;
begin
  if !holds_line(op.line) then
    recall.state := R_NONE;
    undefine recall.line;
    return;
  endif;
  w := find_line(op.line);
  if (claims[w].valid | cleans[w].state = C_RECLAIM) & !tags[w].owned then
    recall.state := R_NONE;
    undefine recall.line;
  elsif cleans[w].state = C_NONE then
    invalidate(w);
    recall.state := R_NONE;
    undefine recall.line;
  elsif cleans[w].state = C_COMMITTED then
    recall.state := R_WAIT_PUSH;
    recall.way := w;
  else
    assert cleans[w].state = C_READY "recall of a line already withdrawing";
    cleans[w].state := C_WITHDRAW;
    recall.state := R_WITHDRAW;
    recall.way := w;
    recall.tag := cleans[w].tag;
    recall.edges := 0;
  endif;
end;

-- S1: tag read and line match
procedure lookup(var op: Op);
var l: Line;
begin
  if op.kind = OP_RECLAIM then
    return;
  endif;
  if op.kind = OP_RECALL then
    l := op.line;
  else
    l := writes[op.tag].line;
    op.line_busy := line_busy(l);
    op.older_line := older_parked_line(op.tag, l);
    op.set_block := older_parked_set(op.tag);
  endif;
  op.hit := holds_line(l);
  if op.hit then
    op.way := find_line(l);
  endif;
end;

-- THE CYCLE

function new_write_ok(): boolean;
begin
  -- one free entry for the write, and one more if S2 holds a new write
  return input_count > 0 & free_entries() > ((s2.kind = OP_WRITE) ? 1 : 0);
end;

procedure tick();
var t: Tag; w: Way; e: EntryId; issue: Op; next_s2: Op; commit: Go;
    read_port: boolean; hold: boolean; n: Age;
begin
    -- Every choice below reads the registers as they stand at the start of
    -- the cycle. The slice's own updates are made after them.
    clear_op(issue);
    clear_op(next_s2);
    commit.valid := false;
    undefine commit.tag;
    read_port := false;

    -- TOP: COMMIT
    if env.credit & !authorized then
      for u: Tag do
        if !commit.valid & can_commit(u) then
          commit.valid := true;
          commit.tag := next_commit();
        endif;
      endfor;
    endif;

    -- S1: TAG READ AND LINE MATCH, even cycles
    if !odd & s1.kind != OP_NONE then
      next_s2 := s1;
      lookup(next_s2);
    endif;

    -- S0: ISSUE into S1 for the next even cycle. A claim made again after a
    -- withdraw goes first, then replays, then a recall, then a new write. A
    -- partial write in S2 holds the issue back one pair so that its merge
    -- write gets the next write cycle.
    hold := false;
    if s2.kind = OP_WRITE | s2.kind = OP_REPLAY then
      hold := !writes[s2.tag].full & MERGE_IN_OWN_SLOT;
    endif;
    if odd & !hold then
      if any_reclaim() then
        issue.kind := OP_RECLAIM;
        for v: Way do
          if reclaim_ready(v) & !reclaim_in_flight(v) then
            issue.way := v;
          endif;
        endfor;
      elsif any_ready() then
        e := oldest_ready();
        issue.kind := OP_REPLAY;
        issue.tag := pending[e].tag;
        issue.entry := e;
      elsif recall.state = R_QUEUED then
        issue.kind := OP_RECALL;
        issue.line := recall.line;
        recall.state := R_PIPE;
      elsif new_write_ok() then
        issue.kind := OP_WRITE;
        issue.tag := input[0];
        for i: 0..INPUT-1 do
          if i + 1 < input_count then
            input[i] := input[i+1];
          endif;
        endfor;
        input_count := input_count - 1;
        undefine input[input_count];
      endif;
    endif;

    -- PUSH READ, even cycles only, ahead of every other data read
    if go_slice.valid & !odd then
      w := clean_of(go_slice.tag);
      assert cleans[w].state = C_COMMITTED "push read of a write that did not commit";
      assert tags[w].valid & tags[w].owned "push of a line that is not owned";
      assert !(merge.valid & merge.way = w) "push read before the merge of a partial write landed";
      undefine cleans[w];
      cleans[w].state := C_NONE;
      if claims[w].valid & claims[w].granted then
        undefine claims[w];
        claims[w].valid := false;
      endif;
      if recall.state = R_WAIT_PUSH & recall.way = w then
        invalidate(w);
        undefine recall;
        recall.state := R_NONE;
      endif;
      undefine go_slice;
      go_slice.valid := false;
      read_port := true;
    endif;

    -- S3: MERGE OF A PARTIAL HIT
    if merge.valid then
      if merge.write_next then
        if odd then
          undefine merge;
          merge.valid := false;
        endif;
      elsif merge.read_done then
        if !odd then
          merge.write_next := true;
        endif;
      elsif !odd & !read_port then
        merge.read_done := true;
        merge.write_next := true;
      endif;
    endif;

    -- S2: DECISION, odd cycles
    if odd & s2.kind != OP_NONE then
      if s2.kind = OP_RECALL then
        decide_recall(s2);
      elsif s2.kind = OP_RECLAIM then
        decide_reclaim(s2);
      else
        decide_write(s2);
      endif;
      clear_op(s2);
    endif;

    if !odd then
      s2 := next_s2;
      clear_op(s1);
    else
      s1 := issue;
    endif;

    -- WITHDRAW RACE. The top takes the withdraw two edges after the
    -- decision, and any push_go it sent by then reaches the slice two
    -- edges later.
    if recall.state = R_WITHDRAW then
      w := recall.way;
      if recall.edges = 2 then
        t := recall.tag;
        if writes[t].valid & !(commit.valid & commit.tag = t) then
          writes[t].ready := false;
        endif;
      endif;
      if recall.edges = 4 then
        if cleans[w].state = C_WITHDRAW then
          -- The line keeps the write's bytes only and is acknowledged. Its
          -- claim waits for a table entry and a slot of its class.
          t := cleans[w].tag;
          tags[w].owned := false;
          if !cleans[w].full then
            tags[w].partial := true;
          endif;
          if RECLAIM_WAITS then
            cleans[w].state := C_RECLAIM;
          else
            undefine cleans[w];
            cleans[w].state := C_NONE;
            claims[w].valid := true;
            claims[w].tag := t;
            claims[w].class := writes[t].stream;
            claims[w].granted := false;
          endif;
          undefine recall;
          recall.state := R_NONE;
        elsif cleans[w].state = C_COMMITTED then
          recall.state := R_WAIT_PUSH;
          undefine recall.tag;
          undefine recall.edges;
        else
          invalidate(w);
          undefine recall;
          recall.state := R_NONE;
        endif;
      else
        recall.edges := recall.edges + 1;
      endif;
    endif;

    -- PUSH_GO capture
    if go_top.valid then
      w := clean_of(go_top.tag);
      if cleans[w].state != C_READY & cleans[w].state != C_WITHDRAW then
        error "push_go for a write that is not ready";
      endif;
      cleans[w].state := C_COMMITTED;
      go_slice := go_top;
    endif;
    go_top := commit;
    authorized := commit.valid;
    oldest_committed := false;
    if commit.valid then
      t := commit.tag;
      oldest_committed := writes[t].age = 0;
      assert !exists u: Tag do writes[u].valid & writes[u].line = writes[t].line & older(u, t) endexists
        "writes to one line commit out of arrival order";
      retire(t);
    endif;

    -- HOME AGENT
    if env.grant > 0 then
      w := env.grant - 1;
      t := claims[w].tag;
      tags[w].owned := true;
      if FREE_SLOT_AT_GRANT then
        undefine claims[w];
        claims[w].valid := false;
      else
        claims[w].granted := true;
      endif;
      start_push_entry(w, t);
    endif;
    if env.recall then
      recall.state := R_QUEUED;
      recall.line := env.recall_line;
    endif;

    -- ROOT COMPLEX
    if env.arrive then
      n := 0;
      for u: Tag do
        if writes[u].valid then
          n := n + 1;
        endif;
      endfor;
      for u: Tag do
        if !writes[u].valid then
          t := u;
        endif;
      endfor;
      writes[t].valid := true;
      writes[t].stream := env.stream;
      writes[t].line := env.line;
      writes[t].full := env.full;
      writes[t].age := n;
      writes[t].ready := false;
      input[input_count] := t;
      input_count := input_count + 1;
    endif;

    odd := !odd;
end;

function grant_ok(g: 0..WAYS): boolean;
begin
  return g = 0 | (claims[g-1].valid & !claims[g-1].granted);
end;

-- a missing credit matters only when a write could commit
function credit_ok(k: boolean): boolean;
begin
  return k | (!authorized & exists t: Tag do can_commit(t) endexists);
end;

function arrival_ok(full: boolean): boolean;
begin
  return (full | PARTIAL) & input_count < INPUT
         & exists t: Tag do !writes[t].valid endexists;
end;

-- the home agent recalls only lines that it granted to this block
function recall_ok(l: Line): boolean;
begin
  return RECALLS & recall.state = R_NONE & holds_line(l);
end;

procedure clear_inputs(g: 0..WAYS; k: boolean);
begin
  env.arrive := false;
  env.recall := false;
  env.grant := g;
  env.credit := k;
end;

procedure end_step();
begin
  undefine env;
end;

ruleset g: 0..WAYS; k: boolean do
  rule "clock"
    grant_ok(g) & credit_ok(k)
  ==>
  begin
    clear_inputs(g, k);
    tick();
    end_step();
  end;
end;

ruleset s: Stream; l: Line; f: boolean; g: 0..WAYS; k: boolean do
  rule "clock, a write arrives"
    grant_ok(g) & credit_ok(k) & arrival_ok(f)
  ==>
  begin
    clear_inputs(g, k);
    env.arrive := true;
    env.stream := s;
    env.line := l;
    env.full := f;
    tick();
    end_step();
  end;
end;

ruleset r: Line; g: 0..WAYS; k: boolean do
  rule "clock, a recall arrives"
    grant_ok(g) & credit_ok(k) & recall_ok(r)
  ==>
  begin
    clear_inputs(g, k);
    env.recall := true;
    env.recall_line := r;
    tick();
    end_step();
  end;
end;

ruleset s: Stream; l: Line; f: boolean; r: Line; g: 0..WAYS; k: boolean do
  rule "clock, a write and a recall arrive"
    grant_ok(g) & credit_ok(k) & arrival_ok(f) & recall_ok(r)
  ==>
  begin
    clear_inputs(g, k);
    env.arrive := true;
    env.stream := s;
    env.line := l;
    env.full := f;
    env.recall := true;
    env.recall_line := r;
    tick();
    end_step();
  end;
end;

startstate
begin
  odd := false;
  for t: Tag do
    undefine writes[t];
    writes[t].valid := false;
  endfor;
  undefine input;
  input_count := 0;
  clear_op(s1);
  clear_op(s2);
  for w: Way do
    invalidate(w);
    undefine claims[w];
    claims[w].valid := false;
    undefine cleans[w];
    cleans[w].state := C_NONE;
  endfor;
  lru := 0;
  for e: EntryId do
    free_entry(e);
  endfor;
  undefine recall;
  recall.state := R_NONE;
  undefine merge;
  merge.valid := false;
  undefine go_top;
  go_top.valid := false;
  undefine go_slice;
  go_slice.valid := false;
  authorized := false;
  oldest_committed := false;
  undefine env;
end;

-- PROPERTIES

invariant "a line is held in one way at most"
  forall v: Way do forall w: Way do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  endforall endforall;

invariant "one write in flight for each line"
  forall w: Way do
    !(claims[w].valid & !claims[w].granted & cleans[w].state != C_NONE)
  endforall;

invariant "the claim table holds no more claims than it has entries"
  table_count() <= TABLE;

-- The oldest write stays the oldest until it commits, so this holds only
-- if every accepted write commits.
liveness "the oldest write commits"
  oldest_committed | forall t: Tag do !writes[t].valid endforall;
