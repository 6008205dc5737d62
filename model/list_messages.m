const
  FACES: 2;
  TILES: 3;
  LINES: 2;
  SLOTS: 2;
  SEGMENTS: 2;
  ENTRIES: 4;
  LISTS: 6;
  POOL: 2;
  SPARES: 2;
  CHUNKS: 8;
  APPENDS: 4;
  APPENDS_ODD: 0;
  PASSES: 2;

type
  face_t: 0..FACES-1;
  tile_t: 0..TILES-1;
  line_t: 0..LINES-1;
  line_or_none_t: 0..LINES;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  seg_t: 0..SEGMENTS-1;
  entry_t: 0..ENTRIES-1;
  chunk_t: 0..CHUNKS-1;
  list_t: 0..LISTS-1;
  seq_t: 0..APPENDS-1;
  count_t: 0..APPENDS;
  pool_t: 0..POOL;
  pass_t: 0..PASSES;
  spare_slot_t: 0..SPARES-1;
  spare_count_t: 0..SPARES;

  -- W_END is the link written as a terminator when the pool is exhausted
  word_kind_t: enum { W_EMPTY, W_DATA, W_LINK, W_END, W_TERM };
  word_t: record
    kind: word_kind_t;
    list: list_t;
    seq: seq_t;
    chunk: chunk_t;
  end;

  tail_kind_t: enum { T_FRESH, T_TRUNC, T_ADDR };
  tail_t: record
    kind: tail_kind_t;
    chunk: chunk_t;
    entry: entry_t;
  end;

  line_state_t: enum { L_FREE, L_OPEN, L_EVICTING };
  line_r: record
    state: line_state_t;
    tile: tile_t;
    truncated: boolean;
    chunk: chunk_t;
    seg: seg_t;
    start: slot_t;
    fill: fill_t;
    slots: array [slot_t] of word_t;
  end;

  staged_r: record
    valid: boolean;
    chunk: chunk_t;
    seg: seg_t;
    slots: array [slot_t] of word_t;
  end;

  append_r: record
    valid: boolean;
    tile: tile_t;
    terminate: boolean;
    seq: seq_t;
  end;

  response_r: record
    valid: boolean;
    value: tail_t;
  end;

  spare_kind_t: enum { S_NONE, S_CHUNK, S_EXHAUSTED };
  spare_r: record
    kind: spare_kind_t;
    chunk: chunk_t;
  end;

  miss_t: enum { M_IDLE, M_WAIT, M_OPEN, M_TERM };
  walk_t: enum { WALK_APPEND, WALK_SWEEP, WALK_DONE };

  face_r: record
    walk: walk_t;
    appends: count_t;
    sweep: tile_t;
    append: append_r;
    lines: array [line_t] of line_r;
    spares: array [spare_slot_t] of spare_r;
    miss: miss_t;
    miss_value: tail_t;
    response: response_r;
    staged: staged_r;
  end;

var
  faces: array [face_t] of face_r;
  tails: array [tile_t] of array [face_t] of tail_t;
  memory: array [chunk_t] of array [entry_t] of word_t;
  linked: array [chunk_t] of boolean;
  appended: array [list_t] of count_t;
  dropped: array [list_t] of count_t;
  truncations: array [list_t] of 0..1;
  next_chunk: pool_t;
  pool_size: pool_t;
  grant: spare_r;
  grant_face: face_t;
  pass: pass_t;

-- helpers

function ListOf(f: face_t; t: tile_t): list_t;
begin
  return f * TILES + t;
end;

function HitLine(f: face_t; t: tile_t): line_or_none_t;
begin
  for l: line_t do
    if faces[f].lines[l].state = L_OPEN & faces[f].lines[l].tile = t then
      return l;
    end;
  end;
  return LINES;
end;

function FreeLine(f: face_t): line_or_none_t;
begin
  for l: line_t do
    if faces[f].lines[l].state = L_FREE then
      return l;
    end;
  end;
  return LINES;
end;

procedure ClearWord(var w: word_t);
begin
  undefine w;
  w.kind := W_EMPTY;
end;

procedure ClearLine(var line: line_r);
begin
  undefine line;
  line.state := L_FREE;
end;

procedure ClearStaged(var s: staged_r);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearAppend(var a: append_r);
begin
  undefine a;
  a.valid := false;
end;

procedure ClearSpare(var s: spare_r);
begin
  undefine s;
  s.kind := S_NONE;
end;

procedure DropSpares(f: face_t);
begin
  for k: spare_slot_t do
    ClearSpare(faces[f].spares[k]);
  end;
end;

-- spares fill from slot 0, the oldest first
function SpareCount(f: face_t): spare_count_t;
var count: spare_count_t;
begin
  count := 0;
  for k: spare_slot_t do
    if faces[f].spares[k].kind != S_NONE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a face asks while its spares and the grant in flight to it are fewer than
-- SPARES; behind an exhausted spare every grant is exhausted too, so the model
-- stops asking there to keep the state space within the time limit
function WantsChunk(f: face_t): boolean;
begin
  return faces[f].spares[0].kind != S_EXHAUSTED
         & SpareCount(f) + (grant.kind != S_NONE & grant_face = f ? 1 : 0) < SPARES;
end;

procedure ClearGrant();
begin
  ClearSpare(grant);
  undefine grant_face;
end;

procedure ConsumeSpare(f: face_t);
begin
  for k: spare_slot_t do
    if k < SPARES - 1 then
      faces[f].spares[k] := faces[f].spares[k + 1];
    end;
  end;
  ClearSpare(faces[f].spares[SPARES - 1]);
end;

procedure ClearResponse(var r: response_r);
begin
  undefine r;
  r.valid := false;
end;

procedure OpenLine(var line: line_r; t: tile_t; chunk: chunk_t; seg: seg_t; slot: slot_t);
begin
  ClearLine(line);
  line.state := L_OPEN;
  line.tile := t;
  line.truncated := false;
  line.chunk := chunk;
  line.seg := seg;
  line.start := slot;
  line.fill := slot;
  for s: slot_t do
    ClearWord(line.slots[s]);
  end;
end;

procedure OpenTruncated(var line: line_r; t: tile_t);
begin
  ClearLine(line);
  line.state := L_OPEN;
  line.tile := t;
  line.truncated := true;
end;

procedure StageLine(var s: staged_r; line: line_r);
begin
  s.valid := true;
  s.chunk := line.chunk;
  s.seg := line.seg;
  for k: slot_t do
    s.slots[k] := line.slots[k];
  end;
end;

procedure StageTerminator(var s: staged_r; chunk: chunk_t; entry: entry_t);
begin
  s.valid := true;
  s.chunk := chunk;
  s.seg := entry / SLOTS;
  for k: slot_t do
    ClearWord(s.slots[k]);
  end;
  s.slots[entry % SLOTS].kind := W_TERM;
end;

-- allocator

procedure DecideGrant(f: face_t);
begin
  grant_face := f;
  if next_chunk < pool_size then
    grant.kind := S_CHUNK;
    grant.chunk := LISTS + next_chunk;
    next_chunk := next_chunk + 1;
  else
    grant.kind := S_EXHAUSTED;
  end;
end;

procedure LandGrant();
var k: spare_count_t;
begin
  k := SpareCount(grant_face);
  if k = SPARES then
    error "grant with every spare slot full";
  end;
  faces[grant_face].spares[k] := grant;
  ClearGrant();
end;

-- tail unit, each request one atomic read-modify-write in issue order

procedure WriteTail(f: face_t; t: tile_t; kind: tail_kind_t);
begin
  undefine tails[t][f];
  tails[t][f].kind := kind;
end;

procedure ReadTail(f: face_t);
begin
  if faces[f].response.valid then
    error "second tail read before the response";
  end;
  faces[f].response.valid := true;
  faces[f].response.value := tails[faces[f].append.tile][f];
  faces[f].miss := M_WAIT;
end;

-- the tail a line stands for when it closes as a victim
procedure LineTail(line: line_r; var value: tail_t);
begin
  undefine value;
  if line.truncated then
    value.kind := T_TRUNC;
  else
    value.kind := T_ADDR;
    value.chunk := line.chunk;
    value.entry := line.seg * SLOTS + line.fill;
  end;
end;

function FaceIdle(f: face_t): boolean;
begin
  if faces[f].walk != WALK_DONE | faces[f].append.valid | faces[f].miss != M_IDLE
     | faces[f].response.valid | faces[f].staged.valid then
    return false;
  end;
  for l: line_t do
    if faces[f].lines[l].state != L_FREE then
      return false;
    end;
  end;
  return true;
end;

-- a data append that hits an open line waits only for a missing spare at a
-- link, or for the staging register when a full line has no free line to go to
function HitStalls(f: face_t; l: line_t): boolean;
var entry: 0..ENTRIES;
begin
  alias line: faces[f].lines[l] do
    if line.truncated then
      return false;
    end;
    entry := line.seg * SLOTS + line.fill;
    if entry = ENTRIES - 2 & faces[f].spares[0].kind = S_NONE then
      return true;
    end;
    if (entry = ENTRIES - 2 | line.fill = SLOTS - 1)
       & FreeLine(f) = LINES & faces[f].staged.valid then
      return true;
    end;
    return false;
  end;
end;

procedure StartPass();
begin
  for f: face_t do
    faces[f].walk := WALK_APPEND;
    faces[f].appends := 0;
    undefine faces[f].sweep;
    -- the spares and any grant in flight belong to the old pool
    DropSpares(f);
  end;
  ClearGrant();
  for c: chunk_t do
    for e: entry_t do
      ClearWord(memory[c][e]);
    end;
    linked[c] := false;
  end;
  for n: list_t do
    appended[n] := 0;
    dropped[n] := 0;
    truncations[n] := 0;
  end;
  next_chunk := 0;
  pool_size := POOL;
end;

-- walk every list from its first chunk and account for every written entry
procedure CheckPass();
var
  c: chunk_t;
  e: entry_t;
  k: count_t;
  steps: 0..CHUNKS * ENTRIES + 1;
  finished: boolean;
  truncated: boolean;
  seen: array [chunk_t] of array [entry_t] of boolean;
begin
  for cc: chunk_t do
    for ee: entry_t do
      seen[cc][ee] := false;
    end;
  end;
  for n: list_t do
    c := n;
    e := 0;
    k := 0;
    steps := 0;
    finished := false;
    truncated := false;
    while !finished do
      assert steps < CHUNKS * ENTRIES "list chain does not end";
      steps := steps + 1;
      assert !seen[c][e] "entry reached by two lists";
      seen[c][e] := true;
      switch memory[c][e].kind
        case W_DATA:
          assert memory[c][e].list = n "entry in another list";
          assert k < APPENDS & memory[c][e].seq = k "entry out of draw order";
          k := k + 1;
          assert e < ENTRIES - 1 "data in the link entry";
          e := e + 1;
        case W_LINK:
          assert e = ENTRIES - 1 "link outside the link entry";
          c := memory[c][e].chunk;
          e := 0;
        case W_END:
          assert e = ENTRIES - 1 "truncation outside the link entry";
          truncated := true;
          finished := true;
        case W_TERM:
          finished := true;
        case W_EMPTY:
          error "list has a hole";
      end;
    end;
    assert k + dropped[n] = appended[n] "entries lost";
    assert truncated = (truncations[n] = 1) "truncation not counted once";
    assert dropped[n] = 0 | truncated "entries dropped from an untruncated list";
  end;
  for cc: chunk_t do
    for ee: entry_t do
      assert memory[cc][ee].kind = W_EMPTY | seen[cc][ee] "stray write";
    end;
  end;
  for t: tile_t do
    for f: face_t do
      assert tails[t][f].kind = T_FRESH "tail not fresh after the pass";
    end;
  end;
end;

-- initial state

startstate "reset"
begin
  for f: face_t do
    ClearAppend(faces[f].append);
    for l: line_t do
      ClearLine(faces[f].lines[l]);
    end;
    faces[f].miss := M_IDLE;
    undefine faces[f].miss_value;
    ClearResponse(faces[f].response);
    ClearStaged(faces[f].staged);
  end;
  for t: tile_t do
    for f: face_t do
      undefine tails[t][f];
      tails[t][f].kind := T_FRESH;
    end;
  end;
  StartPass();
  pass := 0;
end;

ruleset f: face_t do

  -- walker

  ruleset t: tile_t do
    rule "walker appends"
      pass < PASSES & faces[f].walk = WALK_APPEND & !faces[f].append.valid
      & faces[f].appends < (f = 0 ? APPENDS : APPENDS_ODD)
    ==>
    begin
      faces[f].append.valid := true;
      faces[f].append.tile := t;
      faces[f].append.terminate := false;
      faces[f].append.seq := appended[ListOf(f, t)];
      appended[ListOf(f, t)] := appended[ListOf(f, t)] + 1;
      faces[f].appends := faces[f].appends + 1;
    end;
  end;

  rule "walker reaches the end of pass"
    pass < PASSES & faces[f].walk = WALK_APPEND & !faces[f].append.valid
    & faces[f].appends = (f = 0 ? APPENDS : APPENDS_ODD)
  ==>
  begin
    faces[f].walk := WALK_SWEEP;
    faces[f].sweep := 0;
  end;

  rule "walker terminates a list"
    faces[f].walk = WALK_SWEEP & !faces[f].append.valid
  ==>
  begin
    faces[f].append.valid := true;
    faces[f].append.tile := faces[f].sweep;
    faces[f].append.terminate := true;
    if faces[f].sweep = TILES - 1 then
      faces[f].walk := WALK_DONE;
      undefine faces[f].sweep;
    else
      faces[f].sweep := faces[f].sweep + 1;
    end;
  end;

  -- combiner: appends that hit an open line

  rule "data append hits"
    faces[f].append.valid & !faces[f].append.terminate
    & HitLine(f, faces[f].append.tile) != LINES
    & !HitStalls(f, HitLine(f, faces[f].append.tile))
  ==>
  var
    l: line_t;
    m: line_or_none_t;
    n: list_t;
    slot: slot_t;
    entry: entry_t;
    full: boolean;
    truncate: boolean;
    next_chunk_id: chunk_t;
    next_seg: seg_t;
  begin
    l := HitLine(f, faces[f].append.tile);
    n := ListOf(f, faces[f].append.tile);
    full := false;
    truncate := false;
    alias line: faces[f].lines[l] do
      if line.truncated then
        dropped[n] := dropped[n] + 1;
      else
        slot := line.fill;
        entry := line.seg * SLOTS + slot;
        line.slots[slot].kind := W_DATA;
        line.slots[slot].list := n;
        line.slots[slot].seq := faces[f].append.seq;
        line.fill := line.fill + 1;
        if entry = ENTRIES - 2 then
          -- link in the same word as the last data entry
          full := true;
          line.fill := SLOTS;
          -- an exhausted spare stays, since every later grant is exhausted too
          if faces[f].spares[0].kind = S_EXHAUSTED then
            line.slots[SLOTS - 1].kind := W_END;
            truncate := true;
            truncations[n] := truncations[n] + 1;
          else
            assert !linked[faces[f].spares[0].chunk] "chunk linked twice";
            linked[faces[f].spares[0].chunk] := true;
            line.slots[SLOTS - 1].kind := W_LINK;
            line.slots[SLOTS - 1].chunk := faces[f].spares[0].chunk;
            next_chunk_id := faces[f].spares[0].chunk;
            next_seg := 0;
            ConsumeSpare(f);
          end;
        elsif line.fill = SLOTS then
          full := true;
          next_chunk_id := line.chunk;
          next_seg := line.seg + 1;
        end;
      end;

      -- rollover: to a free line if there is one, else in place through staging
      if full then
        m := FreeLine(f);
        if m = LINES then
          assert !faces[f].staged.valid "in-place rollover with staging busy";
          StageLine(faces[f].staged, line);
          m := l;
        else
          line.state := L_EVICTING;
        end;
        if truncate then
          OpenTruncated(faces[f].lines[m], faces[f].append.tile);
        else
          OpenLine(faces[f].lines[m], faces[f].append.tile, next_chunk_id, next_seg, 0);
        end;
      end;
    end;
    ClearAppend(faces[f].append);
  end;

  rule "terminate hits"
    faces[f].append.valid & faces[f].append.terminate
    & HitLine(f, faces[f].append.tile) != LINES
  ==>
  var l: line_t;
  begin
    l := HitLine(f, faces[f].append.tile);
    alias line: faces[f].lines[l] do
      if line.truncated then
        ClearLine(line);
      else
        line.slots[line.fill].kind := W_TERM;
        line.fill := line.fill + 1;
        line.state := L_EVICTING;
      end;
    end;
    WriteTail(f, faces[f].append.tile, T_FRESH);
    ClearAppend(faces[f].append);
  end;

  -- combiner: misses

  rule "append misses, free line"
    faces[f].append.valid & faces[f].miss = M_IDLE
    & HitLine(f, faces[f].append.tile) = LINES
    & (faces[f].append.terminate | FreeLine(f) != LINES)
  ==>
  begin
    ReadTail(f);
  end;

  ruleset v: line_t do
    rule "append misses, victim"
      faces[f].append.valid & faces[f].miss = M_IDLE & !faces[f].append.terminate
      & HitLine(f, faces[f].append.tile) = LINES & FreeLine(f) = LINES
      & faces[f].lines[v].state = L_OPEN
    ==>
    var value: tail_t;
    begin
      alias line: faces[f].lines[v] do
        LineTail(line, value);
        tails[line.tile][f] := value;
        if line.truncated | line.fill = line.start then
          ClearLine(line);
        else
          line.state := L_EVICTING;
        end;
      end;
      ReadTail(f);
    end;
  end;

  rule "tail response arrives"
    faces[f].response.valid
  ==>
  begin
    if faces[f].miss != M_WAIT then
      error "unexpected tail response";
    end;
    faces[f].miss_value := faces[f].response.value;
    ClearResponse(faces[f].response);
    if faces[f].append.terminate then
      faces[f].miss := M_TERM;
    else
      faces[f].miss := M_OPEN;
    end;
  end;

  rule "line opens"
    faces[f].miss = M_OPEN & FreeLine(f) != LINES
  ==>
  var m: line_t;
  begin
    m := FreeLine(f);
    switch faces[f].miss_value.kind
      case T_FRESH:
        OpenLine(faces[f].lines[m], faces[f].append.tile, ListOf(f, faces[f].append.tile), 0, 0);
      case T_TRUNC:
        OpenTruncated(faces[f].lines[m], faces[f].append.tile);
      case T_ADDR:
        OpenLine(faces[f].lines[m], faces[f].append.tile, faces[f].miss_value.chunk,
                 faces[f].miss_value.entry / SLOTS, faces[f].miss_value.entry % SLOTS);
    end;
    undefine faces[f].miss_value;
    faces[f].miss := M_IDLE;
  end;

  rule "terminate without a line"
    faces[f].miss = M_TERM
    & (faces[f].miss_value.kind != T_TRUNC -> !faces[f].staged.valid)
  ==>
  begin
    switch faces[f].miss_value.kind
      case T_FRESH:
        StageTerminator(faces[f].staged, ListOf(f, faces[f].append.tile), 0);
      case T_ADDR:
        StageTerminator(faces[f].staged, faces[f].miss_value.chunk, faces[f].miss_value.entry);
      case T_TRUNC:
    end;
    if faces[f].miss_value.kind != T_FRESH then
      WriteTail(f, faces[f].append.tile, T_FRESH);
    end;
    undefine faces[f].miss_value;
    faces[f].miss := M_IDLE;
    ClearAppend(faces[f].append);
  end;

  -- eviction engine and memory

  ruleset l: line_t do
    rule "line evicted to staging"
      !faces[f].staged.valid & faces[f].lines[l].state = L_EVICTING
    ==>
    begin
      StageLine(faces[f].staged, faces[f].lines[l]);
      ClearLine(faces[f].lines[l]);
    end;
  end;

  rule "staged line written"
    faces[f].staged.valid
  ==>
  var e: entry_t;
  begin
    for k: slot_t do
      if faces[f].staged.slots[k].kind != W_EMPTY then
        e := faces[f].staged.seg * SLOTS + k;
        if memory[faces[f].staged.chunk][e].kind != W_EMPTY then
          error "entry written twice in a pass";
        end;
        memory[faces[f].staged.chunk][e] := faces[f].staged.slots[k];
      end;
    end;
    ClearStaged(faces[f].staged);
  end;

  -- allocator: a grant reaches its face in a later step; the odd face never
  -- links and asks for none. The design decides the grant in the cycle in
  -- which the face asks; the model may decide it in any later step too

  rule "allocator grants"
    pass < PASSES & (f = 0 ? APPENDS : APPENDS_ODD) > 0 & grant.kind = S_NONE & WantsChunk(f)
  ==>
  begin
    DecideGrant(f);
  end;

  -- the design decides the next grant at the edge where the last one lands,
  -- from a want that counts the landing grant as in flight
  rule "grant arrives as the next is decided"
    pass < PASSES & (f = 0 ? APPENDS : APPENDS_ODD) > 0 & grant.kind = S_CHUNK & WantsChunk(f)
  ==>
  begin
    LandGrant();
    DecideGrant(f);
  end;

end;

-- the other faces' grants shrink the pool. The allocator grants every face
-- that asks in one cycle, from consecutive chunks in face order, so a lower
-- face's chunk is one taken before the even face's grant is decided, and a
-- higher face's, or a later cycle's, one taken while the grant is in flight,
-- which has the same effect once it has landed
rule "another face takes a chunk"
  pass < PASSES & grant.kind = S_NONE & next_chunk < pool_size
==>
begin
  pool_size := pool_size - 1;
end;

rule "grant arrives"
  grant.kind != S_NONE
==>
begin
  LandGrant();
end;

-- pass completion and the next pass

rule "pass completes"
  pass < PASSES & FaceIdle(0) & FaceIdle(1)
==>
begin
  CheckPass();
  pass := pass + 1;
  if pass < PASSES then
    StartPass();
  else
    for f: face_t do
      DropSpares(f);
      faces[f].appends := 0;
    end;
    ClearGrant();
    for c: chunk_t do
      for e: entry_t do
        undefine memory[c][e];
      end;
      undefine linked[c];
    end;
    for n: list_t do
      undefine appended[n];
      undefine dropped[n];
      undefine truncations[n];
    end;
    undefine next_chunk;
    undefine pool_size;
  end;
end;

rule "finished"
  pass = PASSES
==>
begin
end;

-- properties

invariant "one open line per list"
  forall f: face_t do
    forall a: line_t do
      forall b: line_t do
        a = b | faces[f].lines[a].state != L_OPEN | faces[f].lines[b].state != L_OPEN
        | faces[f].lines[a].tile != faces[f].lines[b].tile
      end
    end
  end;

invariant "an open line never sits on a link entry"
  forall f: face_t do
    forall l: line_t do
      faces[f].lines[l].state != L_OPEN | faces[f].lines[l].truncated
      | faces[f].lines[l].seg * SLOTS + faces[f].lines[l].fill < ENTRIES - 1
    end
  end;

invariant "spares in grant order"
  forall f: face_t do
    forall k: 0..SPARES-2 do
      faces[f].spares[k + 1].kind = S_NONE
      | (faces[f].spares[k].kind = S_CHUNK
         & (faces[f].spares[k + 1].kind = S_EXHAUSTED
            | faces[f].spares[k].chunk < faces[f].spares[k + 1].chunk))
      | (faces[f].spares[k].kind = S_EXHAUSTED & faces[f].spares[k + 1].kind = S_EXHAUSTED)
    end
  end;

liveness "every pass completes"
  pass = PASSES;

cover "victim closed with entries"
  exists f: face_t do exists l: line_t do
    faces[f].lines[l].state = L_EVICTING & faces[f].miss = M_WAIT end end;

cover "in-place rollover staged"
  exists f: face_t do exists l: line_t do
    faces[f].staged.valid & faces[f].lines[l].state = L_OPEN & !faces[f].lines[l].truncated
    & faces[f].lines[l].fill = 0 & faces[f].lines[(l + 1) % LINES].state = L_OPEN end end;

cover "list truncated"
  pass < PASSES & exists n: list_t do truncations[n] = 1 end;

cover "entries dropped"
  pass < PASSES & exists n: list_t do dropped[n] > 0 end;

cover "reopen at a written address"
  exists f: face_t do faces[f].miss = M_OPEN & faces[f].miss_value.kind = T_ADDR end;

cover "terminator staged without a line"
  exists f: face_t do faces[f].miss = M_TERM & faces[f].miss_value.kind = T_ADDR end;

cover "every spare slot held"
  pass < PASSES & exists f: face_t do faces[f].spares[SPARES - 1].kind = S_CHUNK end;

cover "link while a grant is in flight"
  exists f: face_t do exists l: line_t do
    faces[f].lines[l].state = L_OPEN & !faces[f].lines[l].truncated
    & faces[f].lines[l].seg = 0 & faces[f].lines[l].fill = 0
    & faces[f].lines[l].chunk >= LISTS & grant.kind != S_NONE & grant_face = f end end;

cover "link written"
  pass < PASSES & exists c: chunk_t do linked[c] end;
