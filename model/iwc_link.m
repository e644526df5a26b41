const
  CACHES: 1;
  STREAMS: 2;                     -- per cache
  LINES: 2;
  BYTES: 2;
  POSTED_POOL: 3;                 -- per cache
  LLC_POOL: 1;                    -- per cache
  RECALL_POOL: 4;                 -- per cache, held by the home agent
  MARKERS: true;
  HIGH_BYTE: true;                -- writes of byte 1 alone
  RECALL_WAITS_FOR_PUSH: false;   -- true selects the superseded recall rule
  FULL: 3;                        -- byte enables with every byte

type
  CacheId: scalarset(CACHES);
  StreamId: scalarset(STREAMS);
  LineId: scalarset(LINES);
  ByteId: 0..BYTES-1;
  ByteMask: 0..FULL;              -- bit b enables byte b, 0 is a marker
  WriteMask: 1..FULL;
  Slot: 0..POSTED_POOL-1;
  Rank: 0..POSTED_POOL+LLC_POOL-1;

  -- A cached byte is fresh when it holds the last write to that byte that
  -- has become visible. A write-update may carry fresh bytes only.
  LineData: array [ByteId] of boolean;

  -- commit queue entry, kept in arrival order
  WriteState: enum { W_NEW, W_PARKED, W_CLAIM, W_READY };
  Entry: record
    stream: StreamId;
    line: LineId;
    be: ByteMask;
    rank: Rank;                   -- older byte writes of its stream not yet in the LLC
    state: WriteState;
  end;

  LineState: enum { L_INVALID, L_CLAIMED, L_OWNED };
  Busy: enum { B_NONE, B_CLAIM, B_READY, B_WITHDRAW, B_PUSH };
  Line: record
    state: LineState;
    whole: boolean;
    data: LineData;
    busy: Busy;                   -- the one write in flight on this line
    be: ByteMask;                 -- its byte enables
    recall: boolean;              -- a recall waits for the push to leave
  end;

  Push: record
    line: LineId;
    stream: StreamId;
    rank: Rank;
  end;

  DownKind: enum { GRANT, RECALL };
  Down: record
    kind: DownKind;
    line: LineId;
  end;

  Cache: record
    queue: array [Slot] of Entry;
    count: 0..POSTED_POOL;
    lines: array [LineId] of Line;
    pushes: array [0..LLC_POOL-1] of Push;
    push_count: 0..LLC_POOL;
    llc_credits: 0..LLC_POOL;
    down: array [0..2*LINES-1] of Down;
    down_count: 0..2*LINES;
  end;

  Owner: record
    held: boolean;
    cache: CacheId;
  end;

var
  caches: array [CacheId] of Cache;

  -- home agent
  owner: array [LineId] of Owner;
  recalling: array [LineId] of boolean;
  recalls: array [CacheId] of array [LineId] of boolean;
  claims: array [CacheId] of array [LineId] of boolean;

-- BYTE MASKS

function enabled(be: ByteMask; b: ByteId): boolean;
begin
  if b = 0 then
    return be % 2 = 1;
  else
    return be >= 2;
  endif;
end;

-- CHANNELS

procedure send_down(c: CacheId; kind: DownKind; l: LineId);
begin
  assert caches[c].down_count < 2*LINES "down channel overflow";
  caches[c].down[caches[c].down_count].kind := kind;
  caches[c].down[caches[c].down_count].line := l;
  caches[c].down_count := caches[c].down_count + 1;
end;

procedure pop_down(c: CacheId);
begin
  for i: 0..2*LINES-1 do
    if i + 1 < caches[c].down_count then
      caches[c].down[i] := caches[c].down[i+1];
    endif;
  endfor;
  caches[c].down_count := caches[c].down_count - 1;
  undefine caches[c].down[caches[c].down_count];
end;

-- The mesh stop keeps a write-update ahead of a later acknowledge, so both
-- are taken by the LLC and the home agent in the step that sends them.
procedure send_ack(c: CacheId; l: LineId);
begin
  if !recalls[c][l] then
    error "acknowledge with no recall outstanding";
  endif;
  assert owner[l].held & owner[l].cache = c & recalling[l]
    "acknowledge from a cache that the home agent did not recall";
  recalls[c][l] := false;
  owner[l].held := false;
  undefine owner[l].cache;
  recalling[l] := false;
end;

-- COMMIT QUEUE

procedure remove_entry(c: CacheId; i: Slot);
begin
  for j: Slot do
    if j >= i & j + 1 < caches[c].count then
      caches[c].queue[j] := caches[c].queue[j+1];
    endif;
  endfor;
  caches[c].count := caches[c].count - 1;
  undefine caches[c].queue[caches[c].count];
end;

function outstanding(c: CacheId; s: StreamId): 0..POSTED_POOL+LLC_POOL;
var n: 0..POSTED_POOL+LLC_POOL;
begin
  n := 0;
  for i: Slot do
    if i < caches[c].count then
      if caches[c].queue[i].stream = s & caches[c].queue[i].be != 0 then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..LLC_POOL-1 do
    if i < caches[c].push_count then
      if caches[c].pushes[i].stream = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure retire_rank(c: CacheId; s: StreamId);
begin
  for i: Slot do
    if i < caches[c].count then
      if caches[c].queue[i].stream = s & caches[c].queue[i].be != 0 then
        caches[c].queue[i].rank := caches[c].queue[i].rank - 1;
      endif;
    endif;
  endfor;
  for i: 0..LLC_POOL-1 do
    if i < caches[c].push_count then
      if caches[c].pushes[i].stream = s then
        caches[c].pushes[i].rank := caches[c].pushes[i].rank - 1;
      endif;
    endif;
  endfor;
end;

function older_write(c: CacheId; i: Slot; l: LineId; parked_only: boolean): boolean;
begin
  for j: Slot do
    if j < i & j < caches[c].count then
      if caches[c].queue[j].be != 0 then
        if caches[c].queue[j].line = l
           & (caches[c].queue[j].state = W_PARKED | !parked_only) then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function queued_write(c: CacheId; l: LineId): boolean;
begin
  for j: Slot do
    if j < caches[c].count then
      if caches[c].queue[j].be != 0 then
        if caches[c].queue[j].line = l then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function write_on_line(c: CacheId; l: LineId; s: WriteState): Slot;
begin
  for i: Slot do
    if i < caches[c].count then
      if caches[c].queue[i].be != 0 then
        if caches[c].queue[i].line = l & caches[c].queue[i].state = s then
          return i;
        endif;
      endif;
    endif;
  endfor;
  error "no write in flight on the line";
end;

-- SLICE

procedure invalidate(c: CacheId; l: LineId);
begin
  caches[c].lines[l].state := L_INVALID;
  undefine caches[c].lines[l].whole;
  undefine caches[c].lines[l].data;
end;

-- a partial line pushes the bytes of its write in flight only
procedure trim(c: CacheId; l: LineId; be: ByteMask);
begin
  if !caches[c].lines[l].whole then
    for b: ByteId do
      if !enabled(be, b) then
        undefine caches[c].lines[l].data[b];
      endif;
    endfor;
  endif;
end;

-- the written bytes stay stale until the write commits
procedure merge(c: CacheId; l: LineId; be: ByteMask);
begin
  if be = FULL then
    caches[c].lines[l].whole := true;
  endif;
  for b: ByteId do
    if enabled(be, b) then
      caches[c].lines[l].data[b] := false;
    endif;
  endfor;
  trim(c, l, be);
  caches[c].lines[l].be := be;
end;

-- slice decision for the write in slot i, at its arrival or a replay
procedure decide(c: CacheId; i: Slot);
var l: LineId;
begin
  l := caches[c].queue[i].line;
  if caches[c].lines[l].busy != B_NONE | older_write(c, i, l, true) then
    caches[c].queue[i].state := W_PARKED;
  elsif caches[c].lines[l].state = L_OWNED then
    merge(c, l, caches[c].queue[i].be);
    caches[c].lines[l].busy := B_READY;
    caches[c].queue[i].state := W_READY;
  else
    assert caches[c].lines[l].state = L_INVALID "claimed line with no write in flight";
    caches[c].lines[l].state := L_CLAIMED;
    caches[c].lines[l].whole := false;
    merge(c, l, caches[c].queue[i].be);
    caches[c].lines[l].busy := B_CLAIM;
    assert !claims[c][l] "second claim of one line";
    claims[c][l] := true;
    caches[c].queue[i].state := W_CLAIM;
  endif;
end;

-- ROOT COMPLEX

ruleset c: CacheId; s: StreamId; l: LineId; be: WriteMask do
  rule "root complex writes"
    caches[c].count < POSTED_POOL & (HIGH_BYTE | be != 2)
  ==>
  var n: Slot;
  begin
    n := caches[c].count;
    caches[c].queue[n].stream := s;
    caches[c].queue[n].be := be;
    caches[c].queue[n].line := l;
    caches[c].queue[n].rank := outstanding(c, s);
    caches[c].queue[n].state := W_NEW;
    caches[c].count := n + 1;
  end;
end;

-- a marker needs no slice, so it is ready at once
ruleset c: CacheId; s: StreamId do
  rule "root complex sends a marker"
    MARKERS & caches[c].count < POSTED_POOL
  ==>
  var n: Slot;
  begin
    n := caches[c].count;
    caches[c].queue[n].stream := s;
    caches[c].queue[n].be := 0;
    caches[c].queue[n].state := W_READY;
    caches[c].count := n + 1;
  end;
end;

-- SLICE RULES

-- writes reach the slice in arrival order
ruleset c: CacheId; i: Slot do
  rule "slice takes the next write"
    i < caches[c].count & caches[c].queue[i].state = W_NEW
    & !exists j: Slot do j < i & caches[c].queue[j].state = W_NEW endexists
  ==>
  begin
    decide(c, i);
  end;
end;

-- the oldest parked write to a line replays once the line is free
ruleset c: CacheId; i: Slot do
  rule "slice replays a parked write"
    i < caches[c].count & caches[c].queue[i].state = W_PARKED
    & caches[c].lines[caches[c].queue[i].line].busy = B_NONE
    & !older_write(c, i, caches[c].queue[i].line, true)
  ==>
  begin
    decide(c, i);
  end;
end;

ruleset c: CacheId do
  rule "slice takes a grant or recall"
    caches[c].down_count > 0
  ==>
  var m: Down; l: LineId; i: Slot;
  begin
    m := caches[c].down[0];
    pop_down(c);
    l := m.line;
    if m.kind = GRANT then
      if caches[c].lines[l].state != L_CLAIMED | caches[c].lines[l].busy != B_CLAIM then
        error "grant for a line that is not claimed";
      endif;
      caches[c].lines[l].state := L_OWNED;
      caches[c].lines[l].busy := B_READY;
      i := write_on_line(c, l, W_CLAIM);
      caches[c].queue[i].state := W_READY;
    else
      if caches[c].lines[l].recall then
        error "second recall of one line";
      endif;
      if caches[c].lines[l].state != L_OWNED then
        send_ack(c, l);
      elsif caches[c].lines[l].busy = B_NONE then
        invalidate(c, l);
        send_ack(c, l);
      elsif caches[c].lines[l].busy = B_PUSH
            | (caches[c].lines[l].busy = B_READY & RECALL_WAITS_FOR_PUSH) then
        caches[c].lines[l].recall := true;
      elsif caches[c].lines[l].busy = B_READY then
        caches[c].lines[l].busy := B_WITHDRAW;
        caches[c].lines[l].recall := true;
      else
        error "recall in an unexpected line state";
      endif;
    endif;
  end;
end;

-- The commit queue cleared the ready bit before it could commit the write.
-- The line keeps the write's bytes only, because another agent can write
-- the rest once the acknowledge has left.
ruleset c: CacheId; l: LineId do
  rule "slice completes a withdraw"
    caches[c].lines[l].busy = B_WITHDRAW
  ==>
  var i: Slot;
  begin
    i := write_on_line(c, l, W_READY);
    caches[c].queue[i].state := W_CLAIM;
    caches[c].lines[l].state := L_CLAIMED;
    for b: ByteId do
      caches[c].lines[l].data[b] := false;
    endfor;
    caches[c].lines[l].whole := caches[c].lines[l].be = FULL;
    trim(c, l, caches[c].lines[l].be);
    caches[c].lines[l].busy := B_CLAIM;
    caches[c].lines[l].recall := false;
    send_ack(c, l);
    assert !claims[c][l] "second claim of one line";
    claims[c][l] := true;
  end;
end;

ruleset c: CacheId; l: LineId do
  rule "slice drops a clean line"
    caches[c].lines[l].state = L_OWNED & caches[c].lines[l].busy = B_NONE
    & !queued_write(c, l)
  ==>
  begin
    invalidate(c, l);
  end;
end;

ruleset c: CacheId do
  rule "push leaves"
    caches[c].push_count > 0
  ==>
  var p: Push; l: LineId; be: ByteMask;
  begin
    p := caches[c].pushes[0];
    for i: 0..LLC_POOL-1 do
      if i + 1 < caches[c].push_count then
        caches[c].pushes[i] := caches[c].pushes[i+1];
      endif;
    endfor;
    caches[c].push_count := caches[c].push_count - 1;
    undefine caches[c].pushes[caches[c].push_count];

    l := p.line;
    assert caches[c].lines[l].state = L_OWNED & caches[c].lines[l].busy = B_PUSH
      "line pushed while not owned";
    if !owner[l].held | owner[l].cache != c then
      error "write-update from a cache that the home agent does not name";
    endif;
    assert p.rank = 0 "write-updates of a stream out of order";
    retire_rank(c, p.stream);
    if caches[c].lines[l].whole then
      be := FULL;
    else
      be := caches[c].lines[l].be;
    endif;
    for b: ByteId do
      if enabled(be, b) then
        assert caches[c].lines[l].data[b] "write-update overwrites a newer byte in the LLC";
      endif;
    endfor;
    caches[c].llc_credits := caches[c].llc_credits + 1;

    caches[c].lines[l].busy := B_NONE;
    undefine caches[c].lines[l].be;
    if !caches[c].lines[l].whole then
      undefine caches[c].lines[l].data;
    endif;
    if caches[c].lines[l].recall then
      invalidate(c, l);
      send_ack(c, l);
      caches[c].lines[l].recall := false;
    endif;
  end;
end;

-- COMMIT QUEUE RULES

-- Any ready write whose stream has no older write left. The top takes the
-- oldest of these, so this is a superset of its choices.
ruleset c: CacheId; i: Slot do
  rule "commit"
    i < caches[c].count & caches[c].queue[i].state = W_READY
    & !exists j: Slot do j < i & caches[c].queue[j].stream = caches[c].queue[i].stream endexists
    & (caches[c].queue[i].be = 0 | caches[c].llc_credits > 0)
  ==>
  var e: Entry; l: LineId; n: 0..LLC_POOL-1;
  begin
    e := caches[c].queue[i];
    if e.be != 0 then
      l := e.line;
      assert !older_write(c, i, l, false) "writes to one line commit out of arrival order";
      assert caches[c].lines[l].state = L_OWNED "commit of a line that is not owned";
      assert caches[c].lines[l].busy = B_READY | caches[c].lines[l].busy = B_WITHDRAW
        "commit of a write that is not ready";
      for b: ByteId do
        if enabled(e.be, b) then
          for d: CacheId do
            if !isundefined(caches[d].lines[l].data[b]) then
              caches[d].lines[l].data[b] := d = c;
            endif;
          endfor;
        endif;
      endfor;
      caches[c].lines[l].busy := B_PUSH;
      caches[c].llc_credits := caches[c].llc_credits - 1;
      n := caches[c].push_count;
      caches[c].pushes[n].line := l;
      caches[c].pushes[n].stream := e.stream;
      caches[c].pushes[n].rank := e.rank;
      caches[c].push_count := n + 1;
    endif;
    remove_entry(c, i);
  end;
end;

-- HOME AGENT

function recall_credit(c: CacheId): boolean;
var n: 0..LINES;
begin
  n := 0;
  for l: LineId do
    if recalls[c][l] then
      n := n + 1;
    endif;
  endfor;
  return n < RECALL_POOL;
end;

procedure start_recall(c: CacheId; l: LineId);
begin
  recalls[c][l] := true;
  recalling[l] := true;
  send_down(c, RECALL, l);
end;

ruleset c: CacheId; l: LineId do
  rule "home agent serves a claim"
    claims[c][l] & !recalling[l]
    & (owner[l].held ? (owner[l].cache = c | recall_credit(owner[l].cache)) : true)
  ==>
  begin
    if !owner[l].held | owner[l].cache = c then
      claims[c][l] := false;
      owner[l].held := true;
      owner[l].cache := c;
      send_down(c, GRANT, l);
    else
      start_recall(owner[l].cache, l);
    endif;
  end;
end;

-- Another agent wants the line. It can write the line once the
-- acknowledge is in, and that makes stale every cached copy that a cache
-- keeps without ownership.
ruleset l: LineId do
  rule "home agent recalls for a core"
    (owner[l].held ? recall_credit(owner[l].cache) : false) & !recalling[l]
  ==>
  begin
    start_recall(owner[l].cache, l);
  end;
end;

startstate
begin
  for c: CacheId do
    undefine caches[c];
    caches[c].count := 0;
    for l: LineId do
      caches[c].lines[l].state := L_INVALID;
      caches[c].lines[l].busy := B_NONE;
      caches[c].lines[l].recall := false;
      claims[c][l] := false;
      recalls[c][l] := false;
    endfor;
    caches[c].push_count := 0;
    caches[c].llc_credits := LLC_POOL;
    caches[c].down_count := 0;
  endfor;
  for l: LineId do
    owner[l].held := false;
    undefine owner[l].cache;
    recalling[l] := false;
  endfor;
end;

-- PROPERTIES

invariant "a cache owns a line only while the home agent names it"
  forall c: CacheId do forall l: LineId do
    caches[c].lines[l].state = L_OWNED -> (owner[l].held & owner[l].cache = c)
  endforall endforall;

invariant "a cache keeps no stale byte"
  forall c: CacheId do forall l: LineId do forall b: ByteId do
    (caches[c].lines[l].state != L_INVALID & caches[c].lines[l].busy = B_NONE
     & !isundefined(caches[c].lines[l].data[b])) -> caches[c].lines[l].data[b]
  endforall endforall endforall;

liveness "every accepted write commits and every push reaches the LLC"
  forall c: CacheId do
    caches[c].count = 0 & caches[c].push_count = 0
  endforall;
