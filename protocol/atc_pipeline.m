-- Holbeach-ATC core pipeline, cycle by cycle, one set

const
  PAGES: 2;
  WAYS: 2;
  OST_ENTRIES: 2;
  REPLAY_DEPTH: 2;
  WRITE_QUEUE_DEPTH: 2;
  EPOCHS: 2;
  VERSIONS: 2;
  EPOCH_ADVANCES: 1;
  REMAPS: 1;
  LOOKUPS: 2;

  -- Switches for the rules that the model had to decide. Each one set to false
  -- brings back the counterexample that it was added for.
  S4_CHECKS_HIT_EPOCH: true;
  INV_WAITS_FOR_PIPELINE: true;
  FILL_WRITE_CHECKS_MARK: true;
  ONE_FILL_AT_A_TIME: true;

type
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  ost_t: 0..OST_ENTRIES-1;
  replay_index_t: 0..REPLAY_DEPTH-1;
  write_index_t: 0..WRITE_QUEUE_DEPTH-1;
  epoch_t: 0..EPOCHS-1;
  version_t: 0..VERSIONS-1;

  op_t: enum { OP_NONE, OP_LOOKUP, OP_REPLAY, OP_FILL_READ, OP_FILL_WRITE,
               OP_WALK_READ, OP_WALK_WRITE, OP_SWEEP_READ, OP_SWEEP_WRITE };

  way_entry_t: record
    valid: boolean;
    page: page_t;
    epoch: epoch_t;
    version: version_t;
    old: boolean;
  end;

  stage_t: record
    op: op_t;
    page: page_t;
    all_pages: boolean;
    ost: ost_t;
    first: boolean;
    failed: boolean;
    before_walk: boolean;
    before_advance: boolean;
    read: array [way_t] of way_entry_t;
    hit: boolean;
    hit_way: way_t;
    ways: array [way_t] of boolean;
  end;

  ost_state_t: enum { OST_FREE, OST_UNSENT, OST_SENT, OST_SERVED, OST_ACCEPTED, OST_RESOLVED };
  outcome_t: enum { OUT_FILLED, OUT_REPLAY, OUT_ERROR };
  ost_entry_t: record
    state: ost_state_t;
    page: page_t;
    epoch: epoch_t;
    stale: boolean;
    drop: boolean;
    version: version_t;
    outcome: outcome_t;
  end;

  replay_entry_t: record
    ost: ost_t;
    page: page_t;
    first: boolean;
  end;

  response_t: record
    valid: boolean;
    ok: boolean;
    version: version_t;
    page: page_t;
    old: boolean;
    before_walk: boolean;
  end;

  inv_state_t: enum { INV_IDLE, INV_WALK, INV_WRITE_WAIT, INV_FILL_DRAIN,
                      INV_PIPE_DRAIN, INV_ENGINE_DRAIN };

var
  -- host
  version: array [page_t] of version_t;
  dead: array [page_t] of array [version_t] of boolean;
  superseded: array [page_t] of array [version_t] of boolean;
  remaps_left: 0..REMAPS;
  lookups_left: 0..LOOKUPS;

  -- DMA engine on the port, with the last translation that it was given
  held_valid: boolean;
  held_page: page_t;
  held_version: version_t;
  inv_req: boolean;
  inv_done: boolean;

  -- block
  cache: array [way_t] of way_entry_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  response: response_t;
  ost: array [ost_t] of ost_entry_t;
  replay: array [replay_index_t] of replay_entry_t;
  replay_count: 0..REPLAY_DEPTH;
  writes: array [write_index_t] of stage_t;
  write_count: 0..WRITE_QUEUE_DEPTH;
  tdi_run: boolean;
  tdi_epoch: epoch_t;
  leave_pending: boolean;
  epoch_advances_left: 0..EPOCH_ADVANCES;
  inv_state: inv_state_t;
  inv_all_pages: boolean;
  inv_page: page_t;

-- Helpers

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.op := OP_NONE;
end;

function is_lookup(s: stage_t): boolean;
begin
  return s.op = OP_LOOKUP | s.op = OP_REPLAY;
end;

function in_range(page: page_t): boolean;
begin
  return inv_all_pages | inv_page = page;
end;

function lookups_in_pipe(): 0..4;
var n: 0..4;
begin
  n := 0;
  if is_lookup(s1) then n := n + 1; end;
  if is_lookup(s2) then n := n + 1; end;
  if is_lookup(s3) then n := n + 1; end;
  if is_lookup(s4) then n := n + 1; end;
  return n;
end;

function free_entries(): 0..OST_ENTRIES;
var n: 0..OST_ENTRIES;
begin
  n := 0;
  for i: ost_t do
    if ost[i].state = OST_FREE then n := n + 1; end;
  end;
  return n;
end;

function fill_in_flight(): boolean;
begin
  return s2.op = OP_FILL_READ | s3.op = OP_FILL_READ | s4.op = OP_FILL_READ
         | s1.op = OP_FILL_WRITE | s2.op = OP_FILL_WRITE
         | (exists w: write_index_t do w < write_count & writes[w].op = OP_FILL_WRITE end);
end;

function referenced(i: ost_t): boolean;
begin
  return (exists r: replay_index_t do r < replay_count & replay[r].ost = i end)
         | (s1.op = OP_FILL_READ & s1.ost = i) | (s2.op = OP_FILL_READ & s2.ost = i)
         | (s3.op = OP_FILL_READ & s3.ost = i) | (s4.op = OP_FILL_READ & s4.ost = i)
         | (exists w: write_index_t do w < write_count & writes[w].ost = i
                                     & writes[w].op = OP_FILL_WRITE end)
         | (s1.op = OP_FILL_WRITE & s1.ost = i) | (s2.op = OP_FILL_WRITE & s2.ost = i);
end;

procedure free_if_unused(i: ost_t);
begin
  if ost[i].state = OST_RESOLVED & !referenced(i) then
    undefine ost[i];
    ost[i].state := OST_FREE;
  end;
end;

procedure resolve(i: ost_t; outcome: outcome_t);
begin
  ost[i].state := OST_RESOLVED;
  ost[i].outcome := outcome;
  undefine ost[i].version;
  free_if_unused(i);
end;

procedure push_replay(i: ost_t; page: page_t; first: boolean);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count].ost := i;
  replay[replay_count].page := page;
  replay[replay_count].first := first;
  replay_count := replay_count + 1;
end;

procedure pop_replay();
begin
  for r: replay_index_t do
    if r + 1 < replay_count then replay[r] := replay[r+1]; end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure push_write(s: stage_t);
begin
  assert write_count < WRITE_QUEUE_DEPTH "write queue overflow";
  writes[write_count] := s;
  writes[write_count].read := s.read;
  write_count := write_count + 1;
end;

procedure pop_write();
begin
  for w: write_index_t do
    if w + 1 < write_count then writes[w] := writes[w+1]; end;
  end;
  write_count := write_count - 1;
  clear_stage(writes[write_count]);
end;

procedure form_response(ok: boolean; page: page_t; v: version_t; old: boolean; before_walk: boolean);
begin
  assert !response.valid "two responses in one cycle";
  response.valid := true;
  response.ok := ok;
  response.page := page;
  response.before_walk := before_walk;
  if ok then
    assert !dead[page][v] "hit returns an invalidated translation";
    assert tdi_run & !old "hit returns a translation from an old epoch";
    response.version := v;
    response.old := old;
  end;
end;

------------------------------------------------------------------------------
-- Stage work

-- S2: the one SRAM access of the slot
procedure stage2();
begin
  switch s2.op
    case OP_LOOKUP, OP_REPLAY, OP_FILL_READ, OP_WALK_READ, OP_SWEEP_READ:
      for w: way_t do s2.read[w] := cache[w]; end;
    case OP_FILL_WRITE:
      -- the write slot checks the drop mark and the live epoch
      if (FILL_WRITE_CHECKS_MARK & ost[s2.ost].drop) then
        resolve(s2.ost, OUT_REPLAY);
      elsif ost[s2.ost].stale | !tdi_run | ost[s2.ost].epoch != tdi_epoch then
        resolve(s2.ost, OUT_ERROR);
      else
        for w: way_t do
          if s2.ways[w] then
            cache[w].valid := true;
            cache[w].page := ost[s2.ost].page;
            cache[w].epoch := ost[s2.ost].epoch;
            cache[w].version := ost[s2.ost].version;
            cache[w].old := ost[s2.ost].stale;
          end;
        end;
        s2.hit := true;
        s2.page := ost[s2.ost].page;
        s2.read[0].version := ost[s2.ost].version;
        s2.read[0].epoch := ost[s2.ost].epoch;
        s2.read[0].old := ost[s2.ost].stale;
        resolve(s2.ost, OUT_FILLED);
      end;
    case OP_WALK_WRITE, OP_SWEEP_WRITE:
      for w: way_t do
        if s2.ways[w] then
          undefine cache[w];
          cache[w].valid := false;
        end;
      end;
      if s2.op = OP_WALK_WRITE then
        inv_state := INV_FILL_DRAIN;
      end;
  end;
end;

-- S3: compare against the live epoch
procedure stage3();
var found: boolean;
begin
  switch s3.op
    case OP_LOOKUP, OP_REPLAY:
      s3.hit := false;
      if s3.failed then
        undefine s3.read;
        return;
      end;
      for w: way_t do
        if !s3.hit & s3.read[w].valid & s3.read[w].page = s3.page
           & s3.read[w].epoch = tdi_epoch & tdi_run then
          s3.hit := true;
          s3.hit_way := w;
        end;
      end;
      -- keep only the selected translation word
      if s3.hit then
        s3.read[0] := s3.read[s3.hit_way];
        s3.hit_way := 0;
        undefine s3.read[1];
      else
        undefine s3.read;
      end;
    case OP_FILL_READ:
      -- update in place if present, else the first invalid way, else way 0
      found := false;
      for w: way_t do
        s3.ways[w] := false;
        if !found & s3.read[w].valid & s3.read[w].page = ost[s3.ost].page then
          found := true;
          s3.ways[w] := true;
        end;
      end;
      for w: way_t do
        if !found & !s3.read[w].valid then
          found := true;
          s3.ways[w] := true;
        end;
      end;
      if !found then s3.ways[0] := true; end;
    case OP_WALK_READ:
      for w: way_t do
        s3.ways[w] := s3.read[w].valid & (s3.all_pages | s3.read[w].page = s3.page);
      end;
    case OP_SWEEP_READ:
      for w: way_t do
        s3.ways[w] := s3.read[w].valid & s3.read[w].epoch != tdi_epoch;
      end;
  end;
  if s3.op = OP_FILL_READ | s3.op = OP_WALK_READ | s3.op = OP_SWEEP_READ then
    undefine s3.read;
  end;
end;

-- S4: way select, response, miss handling
procedure stage4();
var joined: boolean;
    allocated: boolean;
    w: way_t;
    next: stage_t;
begin
  switch s4.op
    case OP_LOOKUP, OP_REPLAY:
      if s4.failed then
        form_response(false, s4.page, 0, false, s4.before_walk);
      elsif s4.hit & (!S4_CHECKS_HIT_EPOCH | (tdi_run & s4.read[s4.hit_way].epoch = tdi_epoch)) then
        w := s4.hit_way;
        form_response(true, s4.page, s4.read[w].version, s4.read[w].old, s4.before_walk);
      elsif !tdi_run then
        form_response(false, s4.page, 0, false, s4.before_walk);
      else
        joined := false;
        for i: ost_t do
          if !joined & (ost[i].state = OST_UNSENT | ost[i].state = OST_SENT
                        | ost[i].state = OST_SERVED | ost[i].state = OST_ACCEPTED)
             & ost[i].page = s4.page & !ost[i].stale & !ost[i].drop then
            joined := true;
            push_replay(i, s4.page, false);
          end;
        end;
        allocated := false;
        if !joined then
          for i: ost_t do
            if !allocated & ost[i].state = OST_FREE then
              allocated := true;
              ost[i].state := OST_UNSENT;
              ost[i].page := s4.page;
              ost[i].epoch := tdi_epoch;
              ost[i].stale := false;
              ost[i].drop := false;
              push_replay(i, s4.page, true);
            end;
          end;
          assert allocated "outstanding-request table full at a miss";
        end;
      end;
    case OP_FILL_WRITE:
      if s4.hit & (!S4_CHECKS_HIT_EPOCH | (tdi_run & s4.read[0].epoch = tdi_epoch)) then
        form_response(true, s4.page, s4.read[0].version, s4.read[0].old, s4.before_walk);
      elsif s4.hit then
        form_response(false, s4.page, 0, false, s4.before_walk);
      end;
    case OP_FILL_READ:
      next := s4;
      next.op := OP_FILL_WRITE;
      next.hit := false;
      push_write(next);
    case OP_WALK_READ:
      next := s4;
      next.op := OP_WALK_WRITE;
      push_write(next);
    case OP_SWEEP_READ:
      if exists v: way_t do s4.ways[v] end then
        next := s4;
        next.op := OP_SWEEP_WRITE;
        push_write(next);
      end;
  end;
end;

------------------------------------------------------------------------------

startstate
begin
  for q: page_t do
    version[q] := 0;
    for v: version_t do dead[q][v] := false; superseded[q][v] := false; end;
  end;
  remaps_left := REMAPS;
  lookups_left := LOOKUPS;
  held_valid := false;
  undefine held_page;
  undefine held_version;
  inv_req := false;
  inv_done := false;

  undefine cache;
  for w: way_t do cache[w].valid := false; end;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  undefine response;
  response.valid := false;
  undefine ost;
  for i: ost_t do ost[i].state := OST_FREE; end;
  undefine replay;
  replay_count := 0;
  for w: write_index_t do clear_stage(writes[w]); end;
  write_count := 0;
  tdi_run := true;
  tdi_epoch := 0;
  leave_pending := false;
  epoch_advances_left := EPOCH_ADVANCES;
  inv_state := INV_IDLE;
  undefine inv_all_pages;
  undefine inv_page;
end;

------------------------------------------------------------------------------
-- Core clock edge. The choice names what enters S1: 0 a port lookup of page
-- 0, 1 a port lookup of page 1, 2 the head of the replay queue, 3 a fill read,
-- 4 the invalidation walk, 5 a sweep, 6 nothing. A queued write always wins.

ruleset choice: 0..6; fill: ost_t do
  rule "core clock"
    true
  ==>
  var entering: stage_t;
      taken: boolean;
      head: replay_entry_t;
      lookups: 0..8;
  begin
    -- response register to the engine
    if response.valid then
      if response.ok then
        held_valid := true;
        held_page := response.page;
        held_version := response.version;
      end;
      undefine response;
      response.valid := false;
    end;

    stage4();
    stage3();
    stage2();
    s4 := s3;
    s3 := s2;
    s2 := s1;

    -- S1 selection
    clear_stage(entering);
    entering.failed := false;
    entering.before_walk := false;
    entering.before_advance := false;
    taken := false;
    if write_count > 0 then
      entering := writes[0];
      pop_write();
      entering.before_advance := false;
      entering.before_walk := inv_state = INV_WALK | inv_state = INV_WRITE_WAIT;
      taken := true;
    end;

    if !taken then
      switch choice
        case 0, 1:
          lookups := lookups_in_pipe() + replay_count;
          if lookups_left > 0 & lookups < REPLAY_DEPTH & free_entries() > lookups_in_pipe() then
            lookups_left := lookups_left - 1;
            entering.op := OP_LOOKUP;
            entering.page := choice;
            entering.failed := false;
            entering.before_walk := inv_state = INV_WALK | inv_state = INV_WRITE_WAIT;
            taken := true;
          end;
        case 2:
          if replay_count > 0 then
            head := replay[0];
            if ost[head.ost].state = OST_RESOLVED then
              pop_replay();
              if head.first & ost[head.ost].outcome = OUT_FILLED then
                -- already answered by the fill, so the entry takes no slot
                free_if_unused(head.ost);
              elsif ost[head.ost].outcome = OUT_ERROR then
                free_if_unused(head.ost);
                entering.op := OP_REPLAY;
                entering.page := head.page;
                entering.first := false;
                entering.failed := true;
                entering.before_walk := false;
                taken := true;
              else
                free_if_unused(head.ost);
                entering.op := OP_REPLAY;
                entering.page := head.page;
                entering.failed := false;
                entering.before_walk := inv_state = INV_WALK | inv_state = INV_WRITE_WAIT;
                taken := true;
              end;
            end;
          end;
        case 3:
          -- a second fill must not read the set before the first one has
          -- written it, or both can pick ways for overlapping tags
          if ost[fill].state = OST_ACCEPTED
             & (!ONE_FILL_AT_A_TIME | !fill_in_flight())
             & !(exists w: write_index_t do w < write_count & writes[w].op = OP_FILL_WRITE
                                          & writes[w].ost = fill end)
             & !(s2.op = OP_FILL_READ & s2.ost = fill) & !(s3.op = OP_FILL_READ & s3.ost = fill)
             & !(s4.op = OP_FILL_READ & s4.ost = fill) & !(s2.op = OP_FILL_WRITE & s2.ost = fill) then
            entering.op := OP_FILL_READ;
            entering.ost := fill;
            taken := true;
          end;
        case 4:
          if inv_state = INV_WALK then
            entering.op := OP_WALK_READ;
            entering.page := inv_page;
            entering.all_pages := inv_all_pages;
            inv_state := INV_WRITE_WAIT;
            taken := true;
          end;
        case 5:
          if exists w: way_t do cache[w].valid & cache[w].epoch != tdi_epoch end then
            entering.op := OP_SWEEP_READ;
            taken := true;
          end;
        case 6:
      end;
    end;
    if entering.op = OP_NONE then clear_stage(entering); end;
    s1 := entering;
  end;
end;

------------------------------------------------------------------------------
-- Requests and completions

ruleset i: ost_t do
  rule "translation request sent"
    ost[i].state = OST_UNSENT
  ==>
  begin
    ost[i].state := OST_SENT;
  end;

  rule "host serves the request"
    ost[i].state = OST_SENT
  ==>
  begin
    ost[i].state := OST_SERVED;
    ost[i].version := version[ost[i].page];
  end;

  rule "completion arrives"
    ost[i].state = OST_SERVED
  ==>
  begin
    if ost[i].stale | !tdi_run | ost[i].epoch != tdi_epoch then
      resolve(i, OUT_ERROR);
    elsif ost[i].drop then
      resolve(i, OUT_REPLAY);
    else
      ost[i].state := OST_ACCEPTED;
    end;
  end;

  rule "completion timeout"
    ost[i].state = OST_SENT | ost[i].state = OST_SERVED
  ==>
  begin
    resolve(i, OUT_ERROR);
  end;
end;

------------------------------------------------------------------------------
-- Host remaps and invalidates

ruleset q: page_t; all_pages: boolean do
  rule "invalidate request"
    remaps_left > 0 & inv_state = INV_IDLE
  ==>
  begin
    remaps_left := remaps_left - 1;
    for p: page_t do
      if all_pages | p = q then
        superseded[p][version[p]] := true;
        version[p] := (version[p] + 1) % VERSIONS;
      end;
    end;
    inv_all_pages := all_pages;
    inv_page := q;
    for i: ost_t do
      if (ost[i].state = OST_UNSENT | ost[i].state = OST_SENT | ost[i].state = OST_SERVED
          | ost[i].state = OST_ACCEPTED) & in_range(ost[i].page) then
        ost[i].drop := true;
      end;
    end;
    if s1.op != OP_NONE then s1.before_walk := true; end;
    if s2.op != OP_NONE then s2.before_walk := true; end;
    if s3.op != OP_NONE then s3.before_walk := true; end;
    if s4.op != OP_NONE then s4.before_walk := true; end;
    if response.valid then response.before_walk := true; end;
    inv_state := INV_WALK;
  end;
end;

rule "invalidation fills drained"
  inv_state = INV_FILL_DRAIN
  & !(exists i: ost_t do ost[i].state = OST_ACCEPTED end)
==>
begin
  inv_state := INV_PIPE_DRAIN;
end;

-- The engine is asked only once every lookup that read the set before the
-- walk's write has left the pipeline and its response register.
rule "invalidation pipeline drained"
  inv_state = INV_PIPE_DRAIN
  & (!INV_WAITS_FOR_PIPELINE
     | (!(s1.op != OP_NONE & s1.before_walk) & !(s2.op != OP_NONE & s2.before_walk)
        & !(s3.op != OP_NONE & s3.before_walk) & !(s4.op != OP_NONE & s4.before_walk)
        & !(response.valid & response.before_walk)))
==>
begin
  inv_req := true;
  inv_state := INV_ENGINE_DRAIN;
end;

rule "engine drains"
  inv_req
==>
begin
  held_valid := false;
  undefine held_page;
  undefine held_version;
  inv_req := false;
  inv_done := true;
end;

rule "invalidate completion"
  inv_state = INV_ENGINE_DRAIN & inv_done
==>
begin
  inv_done := false;
  for p: page_t do
    for v: version_t do
      if superseded[p][v] then
        dead[p][v] := true;
        superseded[p][v] := false;
      end;
    end;
  end;
  undefine inv_all_pages;
  undefine inv_page;
  inv_state := INV_IDLE;
end;

------------------------------------------------------------------------------
-- Security manager

-- The advance waits while the epoch value that it would reuse still has
-- entries, which the sweep then clears.
rule "leave RUN"
  tdi_run & epoch_advances_left > 0
  & !(exists w: way_t do cache[w].valid & cache[w].epoch = (tdi_epoch + 1) % EPOCHS end)
==>
begin
  epoch_advances_left := epoch_advances_left - 1;
  tdi_run := false;
  tdi_epoch := (tdi_epoch + 1) % EPOCHS;
  for w: way_t do
    if cache[w].valid then cache[w].old := true; end;
  end;
  for i: ost_t do
    if ost[i].state != OST_FREE & ost[i].state != OST_RESOLVED then
      ost[i].stale := true;
    end;
  end;
  s2.before_advance := is_lookup(s2);
  s3.before_advance := is_lookup(s3);
  s4.before_advance := is_lookup(s4);
  leave_pending := true;
end;

rule "purge acknowledged"
  leave_pending
  & !(exists i: ost_t do ost[i].state != OST_FREE & ost[i].state != OST_RESOLVED & ost[i].stale end)
  & !(is_lookup(s2) & s2.before_advance) & !(is_lookup(s3) & s3.before_advance)
  & !(is_lookup(s4) & s4.before_advance)
==>
begin
  leave_pending := false;
end;

rule "enter RUN"
  !tdi_run & !leave_pending
==>
begin
  tdi_run := true;
end;

------------------------------------------------------------------------------
-- Properties

invariant "no invalidated translation held after its completion"
  (held_valid -> !dead[held_page][held_version])
  & (forall w: way_t do cache[w].valid -> !dead[cache[w].page][cache[w].version] end)
  & (!response.valid | !response.ok | !dead[response.page][response.version]);

invariant "one tag a page in a set"
  forall v: way_t do
    forall w: way_t do
      v < w & cache[v].valid & cache[w].valid -> cache[v].page != cache[w].page
    end
  end;

invariant "a fill comes only from its own request"
  forall i: ost_t do
    ost[i].state = OST_ACCEPTED -> !dead[ost[i].page][ost[i].version] | ost[i].drop
  end;

-- No liveness properties here. Their proof ran far past the time limit at
-- this size, so only the message model checks that lookups, purges and
-- invalidations finish.
