-- Holbeach-ATC message model: translation, invalidation, purge and rebinding

const
  PAGES: 2;
  WAYS: 2;
  OST_ENTRIES: 2;
  GENERATIONS: 2;
  HANDLES: 2;
  PASIDS: 2;
  EPOCHS: 2;
  PORTS: 2;
  MAPS: 5;
  RX_SLOTS: 2;
  TX_SLOTS: 2;
  INVQ_DEPTH: 2;
  NP_CREDITS: 1;
  CORE_RESETS: 0;
  BINDING_WRITES: 1;
  EPOCH_ADVANCES: 1;
  DUPLICATES: 0;
  LOOKUPS: 2;

  -- Switches for the rules that the model had to decide. Each one set to false
  -- brings back the counterexample that it was added for.
  HIT_CHECKS_BINDING: true;
  INV_MATCHES_ANY_SIZE: true;
  LATE_COMPLETION_BOUNDED: true;

type
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  ost_t: 0..OST_ENTRIES-1;
  gen_t: 0..GENERATIONS-1;
  handle_t: 0..HANDLES-1;
  pasid_t: 0..PASIDS-1;
  epoch_t: 0..EPOCHS-1;
  port_t: 0..PORTS-1;
  map_t: 0..MAPS-1;
  rx_t: 0..RX_SLOTS-1;
  tx_t: 0..TX_SLOTS-1;
  invq_t: 0..INVQ_DEPTH-1;
  queue_count_t: 0..PORTS;
  invq_count_t: 0..INVQ_DEPTH;

  -- timeout, completion error, stale epoch and retired binding share one
  -- error outcome here, since no property depends on which one it is
  status_t: enum { STATUS_OK, STATUS_NO_BINDING, STATUS_NOT_RUN, STATUS_REBOUND,
                   STATUS_ERROR };

  -- Host page table, one record per mapping ever made
  map_state_t: enum { MAP_UNUSED, MAP_LIVE, MAP_SUPERSEDED, MAP_DEAD };
  mapping_t: record
    state: map_state_t;
    pasid: pasid_t;
    base: page_t;
    large: boolean;
  end;

  -- TLP receive stream
  rx_kind_t: enum { RX_COMPLETION, RX_INVALIDATE };
  rx_msg_t: record
    valid: boolean;
    kind: rx_kind_t;
    index: ost_t;
    gen: gen_t;
    map: map_t;
    bad: boolean;
    pasid: pasid_t;
    all_pages: boolean;
    page: page_t;
  end;

  -- TLP transmit stream
  tx_kind_t: enum { TX_TRANSLATION_REQUEST, TX_INVALIDATE_COMPLETION };
  tx_msg_t: record
    valid: boolean;
    kind: tx_kind_t;
    index: ost_t;
    gen: gen_t;
    pasid: pasid_t;
    page: page_t;
  end;

  way_entry_t: record
    valid: boolean;
    base: page_t;
    large: boolean;
    handle: handle_t;
    epoch: epoch_t;
    map: map_t;
    old: boolean;
  end;

  ost_state_t: enum { OST_FREE, OST_UNSENT, OST_SENT, OST_ACCEPTED, OST_RESOLVED };
  drop_t: enum { DROP_NONE, DROP_INVALIDATE };
  outcome_t: enum { OUT_FILLED, OUT_REPLAY, OUT_ERROR };
  ost_entry_t: record
    state: ost_state_t;
    gen: gen_t;
    page: page_t;
    pasid: pasid_t;
    handle: handle_t;
    epoch: epoch_t;
    stale: boolean;
    drop: drop_t;
    owner: port_t;
    fill_map: map_t;
    fill_base: page_t;
    fill_large: boolean;
    outcome: outcome_t;
  end;

  handle_state_t: enum { HANDLE_FREE, HANDLE_BOUND, HANDLE_RETIRING, HANDLE_SWEEPING };

  lookup_state_t: enum { LKP_IDLE, LKP_PIPE, LKP_WAITING, LKP_REPLAY };
  lookup_t: record
    state: lookup_state_t;
    pasid: pasid_t;
    page: page_t;
    bound: boolean;
    handle: handle_t;
    ost: ost_t;
  end;

  sec_op_t: enum { SEC_NONE, SEC_ENTER_RUN, SEC_LEAVE_RUN };

  inv_state_t: enum { INV_IDLE, INV_FILL_DRAIN, INV_ENGINE_DRAIN, INV_SEND };
  inv_req_t: record
    pasid: pasid_t;
    all_pages: boolean;
    page: page_t;
  end;

var
  -- host
  mapping: array [map_t] of mapping_t;
  current_map: array [pasid_t] of array [page_t] of map_t;
  next_map: 0..MAPS;
  host_inv_outstanding: boolean;
  host_inv: inv_req_t;

  -- links
  rx: array [rx_t] of rx_msg_t;
  tx: array [tx_t] of tx_msg_t;
  np_credits: 0..NP_CREDITS;

  -- DMA engines
  -- each engine keeps the last translation that it was given
  held: array [port_t] of 0..MAPS;

  -- block
  cache: array [way_t] of way_entry_t;
  ost: array [ost_t] of ost_entry_t;
  binding_valid: boolean;
  binding_pasid: pasid_t;
  binding_handle: handle_t;
  handle_state: array [handle_t] of handle_state_t;
  tdi_run: boolean;
  tdi_epoch: epoch_t;
  purge_wait: boolean;
  sec_req: sec_op_t;
  lookup: array [port_t] of lookup_t;
  replay_queue: array [port_t] of port_t;
  replay_count: queue_count_t;
  invq: array [invq_t] of inv_req_t;
  invq_count: invq_count_t;
  inv_state: inv_state_t;
  inv_req: array [port_t] of boolean;
  inv_done: array [port_t] of boolean;
  core_resets_left: 0..CORE_RESETS;
  epoch_advances_left: 0..EPOCH_ADVANCES;
  binding_writes_left: 0..BINDING_WRITES;
  duplicates_left: 0..DUPLICATES;
  lookups_left: 0..LOOKUPS;

-- Canonical link order

function rx_key(m: rx_msg_t): 0..8191;
var k: 0..8191;
begin
  if !m.valid then return 8191; end;
  if m.kind = RX_COMPLETION then
    k := ((m.index * GENERATIONS + m.gen) * MAPS + m.map) * 2;
    if m.bad then k := k + 1; end;
    return k;
  end;
  k := 4096 + m.pasid * 4 + m.page * 2;
  if m.all_pages then k := k + 1; end;
  return k;
end;

procedure sort_rx();
var swap: rx_msg_t;
begin
  for i: rx_t do
    for j: rx_t do
      if j < RX_SLOTS-1 then
        if rx_key(rx[j]) > rx_key(rx[j+1]) then
          swap := rx[j];
          rx[j] := rx[j+1];
          rx[j+1] := swap;
        end;
      end;
    end;
  end;
end;

function tx_key(m: tx_msg_t): 0..255;
begin
  if !m.valid then return 255; end;
  if m.kind = TX_INVALIDATE_COMPLETION then return 254; end;
  return ((m.index * GENERATIONS + m.gen) * PASIDS + m.pasid) * PAGES + m.page;
end;

procedure sort_tx();
var swap: tx_msg_t;
begin
  for i: tx_t do
    for j: tx_t do
      if j < TX_SLOTS-1 then
        if tx_key(tx[j]) > tx_key(tx[j+1]) then
          swap := tx[j];
          tx[j] := tx[j+1];
          tx[j+1] := swap;
        end;
      end;
    end;
  end;
end;

function rx_free(): boolean;
begin
  return exists i: rx_t do !rx[i].valid end;
end;

function tx_free(): boolean;
begin
  return exists i: tx_t do !tx[i].valid end;
end;

procedure rx_add(m: rx_msg_t);
var done: boolean;
begin
  done := false;
  for i: rx_t do
    if !done & !rx[i].valid then
      rx[i] := m;
      done := true;
    end;
  end;
  assert done "receive link overflow";
  sort_rx();
end;

procedure tx_add(m: tx_msg_t);
var done: boolean;
begin
  done := false;
  for i: tx_t do
    if !done & !tx[i].valid then
      tx[i] := m;
      done := true;
    end;
  end;
  assert done "transmit link overflow";
  sort_tx();
end;

procedure rx_remove(i: rx_t);
begin
  undefine rx[i];
  rx[i].valid := false;
  sort_rx();
end;

procedure tx_remove(i: tx_t);
begin
  undefine tx[i];
  tx[i].valid := false;
  sort_tx();
end;

-- Page coverage

function covers(base: page_t; large: boolean; page: page_t): boolean;
begin
  return large | base = page;
end;

function overlaps(base_a: page_t; large_a: boolean; base_b: page_t; large_b: boolean): boolean;
begin
  return large_a | large_b | base_a = base_b;
end;

function in_range(r: inv_req_t; base: page_t; large: boolean): boolean;
begin
  return r.all_pages | covers(base, large, r.page);
end;

-- Replay queue

procedure queue_remove(p: port_t);
var found: boolean;
begin
  found := false;
  for i: port_t do
    if i < replay_count then
      if replay_queue[i] = p then
        found := true;
      elsif found then
        replay_queue[i-1] := replay_queue[i];
      end;
    end;
  end;
  if found then
    replay_count := replay_count - 1;
    undefine replay_queue[replay_count];
  end;
end;

procedure queue_push(p: port_t);
begin
  assert replay_count < PORTS "replay queue overflow";
  replay_queue[replay_count] := p;
  replay_count := replay_count + 1;
end;

function waiters(i: ost_t): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for p: port_t do
    if lookup[p].state = LKP_WAITING & lookup[p].ost = i then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_if_unused(i: ost_t);
begin
  if ost[i].state = OST_RESOLVED & waiters(i) = 0 then
    ost[i].state := OST_FREE;
    undefine ost[i].page;
    undefine ost[i].pasid;
    undefine ost[i].handle;
    undefine ost[i].epoch;
    undefine ost[i].stale;
    undefine ost[i].drop;
    undefine ost[i].owner;
    undefine ost[i].outcome;
  end;
end;

-- A completion that is still on the link when its entry's generation comes
-- round again would be taken for the new request. The block relies on the
-- generation width and the allocation order to keep that from happening, so
-- the model loses such a completion (or its request) at the wrap.
procedure age_completions(i: ost_t);
begin
  if LATE_COMPLETION_BOUNDED then
    for t: tx_t do
      if tx[t].valid & tx[t].kind = TX_TRANSLATION_REQUEST & tx[t].index = i
         & tx[t].gen = ost[i].gen then
        undefine tx[t];
        tx[t].valid := false;
        np_credits := np_credits + 1;
      end;
    end;
    for r: rx_t do
      if rx[r].valid & rx[r].kind = RX_COMPLETION & rx[r].index = i
         & rx[r].gen = ost[i].gen then
        undefine rx[r];
        rx[r].valid := false;
      end;
    end;
    sort_rx();
    sort_tx();
  end;
end;

procedure resolve(i: ost_t; outcome: outcome_t);
begin
  ost[i].state := OST_RESOLVED;
  ost[i].outcome := outcome;
  ost[i].gen := (ost[i].gen + 1) % GENERATIONS;
  undefine ost[i].fill_map;
  undefine ost[i].fill_base;
  undefine ost[i].fill_large;
  age_completions(i);
  free_if_unused(i);
end;

-- Responses and the checks on them

procedure release_lookup(p: port_t);
var i: ost_t;
begin
  if lookup[p].state = LKP_WAITING then
    i := lookup[p].ost;
    lookup[p].state := LKP_IDLE;
    free_if_unused(i);
  end;
  queue_remove(p);
end;

procedure respond(p: port_t; status: status_t; map: map_t; old: boolean);
begin
  if status = STATUS_OK then
    assert mapping[map].pasid = lookup[p].pasid "hit returns another binding's translation";
    assert covers(mapping[map].base, mapping[map].large, lookup[p].page) "hit returns another page";
    assert mapping[map].state != MAP_DEAD "hit returns an invalidated translation";
    assert tdi_run & !old "hit returns a translation from an old epoch";
    held[p] := map;
  end;
  release_lookup(p);
  undefine lookup[p];
  lookup[p].state := LKP_IDLE;
end;

-- Lookup S3 and S4, taken as one step

procedure decide(p: port_t);
var hit: boolean;
    joined: boolean;
    allocated: boolean;
    h: handle_t;
begin
  if !lookup[p].bound then
    respond(p, STATUS_NO_BINDING, 0, false);
    return;
  end;
  if !tdi_run then
    respond(p, STATUS_NOT_RUN, 0, false);
    return;
  end;
  h := lookup[p].handle;
  if HIT_CHECKS_BINDING & handle_state[h] != HANDLE_BOUND then
    respond(p, STATUS_REBOUND, 0, false);
    return;
  end;

  hit := false;
  for w: way_t do
    if !hit & cache[w].valid & cache[w].handle = h & cache[w].epoch = tdi_epoch
       & covers(cache[w].base, cache[w].large, lookup[p].page) then
      hit := true;
      respond(p, STATUS_OK, cache[w].map, cache[w].old);
    end;
  end;
  if hit then return; end;

  if handle_state[h] != HANDLE_BOUND then
    respond(p, STATUS_REBOUND, 0, false);
    return;
  end;

  -- leave the previous request before joining or allocating
  release_lookup(p);

  joined := false;
  for i: ost_t do
    if !joined & (ost[i].state = OST_UNSENT | ost[i].state = OST_SENT | ost[i].state = OST_ACCEPTED)
       & ost[i].handle = h & ost[i].page = lookup[p].page
       & !ost[i].stale & ost[i].drop = DROP_NONE then
      joined := true;
      lookup[p].state := LKP_WAITING;
      lookup[p].ost := i;
    end;
  end;

  allocated := false;
  if !joined then
    for i: ost_t do
      if !allocated & ost[i].state = OST_FREE then
        allocated := true;
        ost[i].state := OST_UNSENT;
        ost[i].page := lookup[p].page;
        ost[i].pasid := lookup[p].pasid;
        ost[i].handle := h;
        ost[i].epoch := tdi_epoch;
        ost[i].stale := false;
        ost[i].drop := DROP_NONE;
        ost[i].owner := p;
        lookup[p].state := LKP_WAITING;
        lookup[p].ost := i;
      end;
    end;
    assert allocated "outstanding-request table full at a miss";
  end;
  queue_push(p);
end;

-- Cache fill

procedure write_way(w: way_t; i: ost_t);
begin
  cache[w].valid := true;
  cache[w].base := ost[i].fill_base;
  cache[w].large := ost[i].fill_large;
  cache[w].handle := ost[i].handle;
  cache[w].epoch := ost[i].epoch;
  cache[w].map := ost[i].fill_map;
  cache[w].old := ost[i].stale;
end;

procedure clear_way(w: way_t);
begin
  undefine cache[w];
  cache[w].valid := false;
end;

function fill_overlaps(w: way_t; i: ost_t): boolean;
begin
  return cache[w].valid & cache[w].handle = ost[i].handle
         & overlaps(cache[w].base, cache[w].large, ost[i].fill_base, ost[i].fill_large);
end;

procedure finish_fill(i: ost_t);
var p: port_t;
    map: map_t;
    old: boolean;
begin
  p := ost[i].owner;
  map := ost[i].fill_map;
  old := ost[i].stale;
  resolve(i, OUT_FILLED);
  if lookup[p].state = LKP_WAITING & lookup[p].ost = i then
    respond(p, STATUS_OK, map, old);
  end;
end;

-- Core reset

procedure core_reset();
begin
  for w: way_t do clear_way(w); end;
  for i: ost_t do
    ost[i].state := OST_RESOLVED;
    ost[i].gen := (ost[i].gen + 1) % GENERATIONS;
    age_completions(i);
    ost[i].state := OST_FREE;
    undefine ost[i].page; undefine ost[i].pasid; undefine ost[i].handle;
    undefine ost[i].epoch; undefine ost[i].stale;
    undefine ost[i].drop; undefine ost[i].owner; undefine ost[i].outcome;
    undefine ost[i].fill_map; undefine ost[i].fill_base; undefine ost[i].fill_large;
  end;
  for p: port_t do
    undefine lookup[p];
    lookup[p].state := LKP_IDLE;
    inv_req[p] := false;
    inv_done[p] := false;
  end;
  undefine replay_queue;
  replay_count := 0;
  binding_valid := false;
  undefine binding_pasid;
  undefine binding_handle;
  for h: handle_t do handle_state[h] := HANDLE_FREE; end;
  tdi_run := false;
  tdi_epoch := 0;
  purge_wait := false;
  undefine invq;
  invq_count := 0;
  inv_state := INV_IDLE;
end;

startstate
begin
  undefine mapping;
  for a: pasid_t do
    for q: page_t do
      mapping[a * PAGES + q].state := MAP_LIVE;
      mapping[a * PAGES + q].pasid := a;
      mapping[a * PAGES + q].base := q;
      mapping[a * PAGES + q].large := false;
      current_map[a][q] := a * PAGES + q;
    end;
  end;
  for m: map_t do
    if m >= PASIDS * PAGES then mapping[m].state := MAP_UNUSED; end;
  end;
  next_map := PASIDS * PAGES;
  host_inv_outstanding := false;
  undefine host_inv;

  for r: rx_t do undefine rx[r]; rx[r].valid := false; end;
  for t: tx_t do undefine tx[t]; tx[t].valid := false; end;
  np_credits := NP_CREDITS;
  for p: port_t do held[p] := MAPS; end;

  undefine cache;
  for w: way_t do cache[w].valid := false; end;
  undefine ost;
  for i: ost_t do ost[i].state := OST_FREE; ost[i].gen := 0; end;
  undefine lookup;
  for p: port_t do lookup[p].state := LKP_IDLE; end;
  undefine replay_queue;
  replay_count := 0;
  binding_valid := false;
  undefine binding_pasid;
  undefine binding_handle;
  for h: handle_t do handle_state[h] := HANDLE_FREE; end;
  tdi_run := false;
  tdi_epoch := 0;
  purge_wait := false;
  sec_req := SEC_NONE;
  undefine invq;
  invq_count := 0;
  inv_state := INV_IDLE;
  for p: port_t do inv_req[p] := false; inv_done[p] := false; end;
  core_resets_left := CORE_RESETS;
  epoch_advances_left := EPOCH_ADVANCES;
  binding_writes_left := BINDING_WRITES;
  duplicates_left := DUPLICATES;
  lookups_left := LOOKUPS;
end;

------------------------------------------------------------------------------
-- DMA engines

ruleset p: port_t; a: pasid_t; q: page_t do
  rule "lookup accepted"
    lookup[p].state = LKP_IDLE & lookups_left > 0
  ==>
  begin
    lookups_left := lookups_left - 1;
    lookup[p].state := LKP_PIPE;
    lookup[p].pasid := a;
    lookup[p].page := q;
    lookup[p].bound := binding_valid & binding_pasid = a;
    if lookup[p].bound then
      lookup[p].handle := binding_handle;
    end;
  end;
end;

ruleset p: port_t do
  rule "engine drains for an invalidation"
    inv_req[p]
  ==>
  begin
    held[p] := MAPS;
    inv_req[p] := false;
    inv_done[p] := true;
  end;
end;

------------------------------------------------------------------------------
-- Lookup pipeline

ruleset p: port_t do
  rule "lookup decides"
    lookup[p].state = LKP_PIPE | lookup[p].state = LKP_REPLAY
  ==>
  begin
    decide(p);
  end;
end;

rule "replay queue head"
  replay_count > 0
  & lookup[replay_queue[0]].state = LKP_WAITING
  & ost[lookup[replay_queue[0]].ost].state = OST_RESOLVED
==>
var p: port_t;
    i: ost_t;
begin
  p := replay_queue[0];
  i := lookup[p].ost;
  switch ost[i].outcome
    case OUT_FILLED, OUT_REPLAY:
      queue_remove(p);
      lookup[p].state := LKP_REPLAY;
      free_if_unused(i);
      undefine lookup[p].ost;
    case OUT_ERROR:
      respond(p, STATUS_ERROR, 0, false);
  end;
end;

------------------------------------------------------------------------------
-- Requests and completions

ruleset i: ost_t do
  rule "translation request sent"
    ost[i].state = OST_UNSENT & np_credits > 0 & tx_free()
  ==>
  var m: tx_msg_t;
  begin
    m.valid := true;
    m.kind := TX_TRANSLATION_REQUEST;
    m.index := i;
    m.gen := ost[i].gen;
    m.pasid := ost[i].pasid;
    m.page := ost[i].page;
    tx_add(m);
    np_credits := np_credits - 1;
    ost[i].state := OST_SENT;
  end;

  rule "completion timeout"
    ost[i].state = OST_SENT
  ==>
  begin
    resolve(i, OUT_ERROR);
  end;

  rule "fill write"
    ost[i].state = OST_ACCEPTED
  ==>
  var target: way_t;
      found: boolean;
  begin
    if ost[i].drop = DROP_INVALIDATE then
      resolve(i, OUT_REPLAY);
    elsif ost[i].stale | !tdi_run | ost[i].epoch != tdi_epoch then
      resolve(i, OUT_ERROR);
    else
      found := false;
      for w: way_t do
        if fill_overlaps(w, i) then
          if !found then
            found := true;
            target := w;
          else
            clear_way(w);
          end;
        end;
      end;
      if !found then
        -- victim: the first invalid way, else way 0 (replacement order is free)
        target := 0;
        for w: way_t do
          if !found & !cache[w].valid then
            found := true;
            target := w;
          end;
        end;
      end;
      write_way(target, i);
      finish_fill(i);
    end;
  end;
end;

ruleset t: tx_t do
  rule "host serves a translation request"
    tx[t].valid & tx[t].kind = TX_TRANSLATION_REQUEST & rx_free()
  ==>
  var m: rx_msg_t;
  begin
    m.valid := true;
    m.kind := RX_COMPLETION;
    m.index := tx[t].index;
    m.gen := tx[t].gen;
    m.map := current_map[tx[t].pasid][tx[t].page];
    m.bad := false;
    rx_add(m);
    np_credits := np_credits + 1;
    tx_remove(t);
  end;

  rule "host takes an invalidate completion"
    tx[t].valid & tx[t].kind = TX_INVALIDATE_COMPLETION
  ==>
  begin
    assert host_inv_outstanding "invalidate completion without a request";
    for m: map_t do
      if mapping[m].state = MAP_SUPERSEDED then
        mapping[m].state := MAP_DEAD;
      end;
    end;
    host_inv_outstanding := false;
    undefine host_inv;
    tx_remove(t);
  end;
end;

ruleset r: rx_t do
  rule "completion duplicated"
    rx[r].valid & rx[r].kind = RX_COMPLETION & rx_free() & duplicates_left > 0
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    rx_add(rx[r]);
  end;

  rule "completion arrives"
    rx[r].valid & rx[r].kind = RX_COMPLETION
  ==>
  var i: ost_t;
  begin
    i := rx[r].index;
    if ost[i].state = OST_SENT & ost[i].gen = rx[r].gen then
      if rx[r].bad then
        resolve(i, OUT_ERROR);
      elsif ost[i].stale | !tdi_run | ost[i].epoch != tdi_epoch then
        resolve(i, OUT_ERROR);
      elsif ost[i].drop = DROP_INVALIDATE then
        resolve(i, OUT_REPLAY);
      else
        ost[i].state := OST_ACCEPTED;
        ost[i].fill_map := rx[r].map;
        ost[i].fill_base := mapping[rx[r].map].base;
        ost[i].fill_large := mapping[rx[r].map].large;
      end;
    end;
    rx_remove(r);
  end;

  rule "invalidate request arrives"
    rx[r].valid & rx[r].kind = RX_INVALIDATE
  ==>
  begin
    assert invq_count < INVQ_DEPTH "invalidate buffer overflow";
    invq[invq_count].pasid := rx[r].pasid;
    invq[invq_count].all_pages := rx[r].all_pages;
    invq[invq_count].page := rx[r].page;
    invq_count := invq_count + 1;
    rx_remove(r);
  end;
end;

------------------------------------------------------------------------------
-- Host page table

procedure send_invalidate(a: pasid_t; all_pages: boolean; q: page_t);
var m: rx_msg_t;
begin
  host_inv_outstanding := true;
  host_inv.pasid := a;
  host_inv.all_pages := all_pages;
  host_inv.page := q;
  m.valid := true;
  m.kind := RX_INVALIDATE;
  m.pasid := a;
  m.all_pages := all_pages;
  m.page := q;
  rx_add(m);
end;

ruleset a: pasid_t; q: page_t do
  rule "host remaps a small page"
    !host_inv_outstanding & next_map < MAPS & rx_free()
    & !mapping[current_map[a][q]].large
  ==>
  begin
    mapping[current_map[a][q]].state := MAP_SUPERSEDED;
    mapping[next_map].state := MAP_LIVE;
    mapping[next_map].pasid := a;
    mapping[next_map].base := q;
    mapping[next_map].large := false;
    current_map[a][q] := next_map;
    next_map := next_map + 1;
    send_invalidate(a, false, q);
  end;
end;

ruleset a: pasid_t do
  rule "host merges into a large page"
    !host_inv_outstanding & next_map < MAPS & rx_free()
    & !mapping[current_map[a][0]].large
  ==>
  begin
    for q: page_t do mapping[current_map[a][q]].state := MAP_SUPERSEDED; end;
    mapping[next_map].state := MAP_LIVE;
    mapping[next_map].pasid := a;
    mapping[next_map].base := 0;
    mapping[next_map].large := true;
    for q: page_t do current_map[a][q] := next_map; end;
    next_map := next_map + 1;
    send_invalidate(a, true, 0);
  end;
end;

rule "host resends a lost invalidation"
  host_inv_outstanding & invq_count = 0 & inv_state = INV_IDLE & rx_free()
  & !(exists r: rx_t do rx[r].valid & rx[r].kind = RX_INVALIDATE end)
  & !(exists t: tx_t do tx[t].valid & tx[t].kind = TX_INVALIDATE_COMPLETION end)
==>
var m: rx_msg_t;
begin
  m.valid := true;
  m.kind := RX_INVALIDATE;
  m.pasid := host_inv.pasid;
  m.all_pages := host_inv.all_pages;
  m.page := host_inv.page;
  rx_add(m);
end;

------------------------------------------------------------------------------
-- Invalidation engine

rule "invalidation walk"
  inv_state = INV_IDLE & invq_count > 0
==>
var r: inv_req_t;
    h: handle_t;
begin
  r := invq[0];
  if binding_valid & binding_pasid = r.pasid then
    h := binding_handle;
    for w: way_t do
      if cache[w].valid & cache[w].handle = h & in_range(r, cache[w].base, cache[w].large) then
        clear_way(w);
      end;
    end;
    for i: ost_t do
      if (ost[i].state = OST_UNSENT | ost[i].state = OST_SENT) & ost[i].handle = h then
        -- the completion can return a larger page than the one requested
        if INV_MATCHES_ANY_SIZE | in_range(r, ost[i].page, false) then
          ost[i].drop := DROP_INVALIDATE;
        end;
      end;
      if ost[i].state = OST_ACCEPTED & ost[i].handle = h then
        if in_range(r, ost[i].fill_base, ost[i].fill_large) then
          ost[i].drop := DROP_INVALIDATE;
        end;
      end;
    end;
  end;
  inv_state := INV_FILL_DRAIN;
end;

-- Waiting for every accepted fill, not only those accepted before the walk,
-- saves a mark per entry and is what the block does.
rule "invalidation fills drained"
  inv_state = INV_FILL_DRAIN
  & !(exists i: ost_t do ost[i].state = OST_ACCEPTED end)
==>
begin
  for p: port_t do
    inv_req[p] := true;
    inv_done[p] := false;
  end;
  inv_state := INV_ENGINE_DRAIN;
end;

rule "invalidation engines drained"
  inv_state = INV_ENGINE_DRAIN & (forall p: port_t do inv_done[p] end)
==>
begin
  for p: port_t do inv_done[p] := false; end;
  inv_state := INV_SEND;
end;

rule "invalidate completion sent"
  inv_state = INV_SEND & tx_free()
==>
var m: tx_msg_t;
begin
  m.valid := true;
  m.kind := TX_INVALIDATE_COMPLETION;
  tx_add(m);
  for i: invq_t do
    if i + 1 < invq_count then invq[i] := invq[i+1]; end;
  end;
  invq_count := invq_count - 1;
  undefine invq[invq_count];
  inv_state := INV_IDLE;
end;

------------------------------------------------------------------------------
-- Security manager and TDI state

rule "security manager asks to enter RUN"
  sec_req = SEC_NONE & !tdi_run
==>
begin
  sec_req := SEC_ENTER_RUN;
end;

rule "security manager asks to leave RUN"
  sec_req = SEC_NONE & tdi_run & epoch_advances_left > 0
==>
begin
  sec_req := SEC_LEAVE_RUN;
end;

rule "enter RUN acknowledged"
  sec_req = SEC_ENTER_RUN
==>
begin
  tdi_run := true;
  sec_req := SEC_NONE;
end;

-- The advance waits while the epoch value that it would reuse still has
-- entries, which the sweep then clears.
rule "epoch advance"
  sec_req = SEC_LEAVE_RUN & tdi_run
  & !(exists w: way_t do cache[w].valid & cache[w].epoch = (tdi_epoch + 1) % EPOCHS end)
==>
begin
  tdi_run := false;
  tdi_epoch := (tdi_epoch + 1) % EPOCHS;
  epoch_advances_left := epoch_advances_left - 1;
  for w: way_t do
    if cache[w].valid then cache[w].old := true; end;
  end;
  for i: ost_t do
    if ost[i].state = OST_UNSENT | ost[i].state = OST_SENT | ost[i].state = OST_ACCEPTED then
      ost[i].stale := true;
    end;
  end;
  purge_wait := true;
end;

rule "purge acknowledged"
  sec_req = SEC_LEAVE_RUN & !tdi_run
  & !(exists i: ost_t do ost[i].state != OST_FREE & ost[i].state != OST_RESOLVED & ost[i].stale end)
  & !(exists p: port_t do lookup[p].state = LKP_PIPE | lookup[p].state = LKP_REPLAY end)
==>
begin
  purge_wait := false;
  sec_req := SEC_NONE;
end;

ruleset w: way_t do
  rule "sweep clears an old epoch"
    cache[w].valid & cache[w].epoch != tdi_epoch
  ==>
  begin
    clear_way(w);
  end;

  rule "sweep clears a retired handle"
    cache[w].valid & handle_state[cache[w].handle] = HANDLE_SWEEPING
  ==>
  begin
    clear_way(w);
  end;
end;

------------------------------------------------------------------------------
-- PASID binding and handle pool

procedure retire_binding();
var h: handle_t;
begin
  h := binding_handle;
  handle_state[h] := HANDLE_RETIRING;
  for i: ost_t do
    if ost[i].state != OST_FREE & ost[i].state != OST_RESOLVED & ost[i].handle = h then
      resolve(i, OUT_ERROR);
    end;
  end;
  binding_valid := false;
  undefine binding_pasid;
  undefine binding_handle;
end;

ruleset a: pasid_t; h: handle_t do
  rule "binding written"
    handle_state[h] = HANDLE_FREE & binding_writes_left > 0
  ==>
  begin
    binding_writes_left := binding_writes_left - 1;
    if binding_valid then retire_binding(); end;
    handle_state[h] := HANDLE_BOUND;
    binding_valid := true;
    binding_pasid := a;
    binding_handle := h;
  end;
end;

ruleset h: handle_t do
  rule "retired handle drained"
    handle_state[h] = HANDLE_RETIRING
    & !(exists i: ost_t do ost[i].state != OST_FREE & ost[i].handle = h end)
    & !(exists p: port_t do lookup[p].state != LKP_IDLE & lookup[p].bound & lookup[p].handle = h end)
  ==>
  begin
    handle_state[h] := HANDLE_SWEEPING;
  end;

  rule "retired handle back in the pool"
    handle_state[h] = HANDLE_SWEEPING
    & !(exists w: way_t do cache[w].valid & cache[w].handle = h end)
  ==>
  begin
    handle_state[h] := HANDLE_FREE;
  end;
end;

------------------------------------------------------------------------------
-- Core reset

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset();
end;

-- Once the lookup budget is spent and nothing is owed the model idles here,
-- so that any other state without an enabled rule is reported as a deadlock.
rule "quiescent"
  lookups_left = 0 & !host_inv_outstanding & sec_req = SEC_NONE
  & (forall p: port_t do lookup[p].state = LKP_IDLE end)
==>
begin
end;

------------------------------------------------------------------------------
-- Properties

-- Ways of a retired handle can keep a dead translation until the sweep,
-- because no hit can reach them.
invariant "no invalidated translation held after its completion"
  forall m: map_t do
    mapping[m].state = MAP_DEAD ->
      ((forall w: way_t do !(cache[w].valid & cache[w].map = m
                              & handle_state[cache[w].handle] = HANDLE_BOUND) end)
       & (forall p: port_t do held[p] != m end)
       & (forall i: ost_t do !(ost[i].state = OST_ACCEPTED & ost[i].drop = DROP_NONE
                                & ost[i].fill_map = m) end))
  end;

invariant "cache holds only its handle's translations"
  forall w: way_t do
    cache[w].valid & handle_state[cache[w].handle] = HANDLE_BOUND
    & binding_valid & binding_handle = cache[w].handle
    -> mapping[cache[w].map].pasid = binding_pasid
  end;

invariant "a fill comes only from its own request"
  forall i: ost_t do
    ost[i].state = OST_ACCEPTED ->
      (mapping[ost[i].fill_map].pasid = ost[i].pasid
       & covers(ost[i].fill_base, ost[i].fill_large, ost[i].page))
  end;

invariant "one tag a page in a set"
  forall v: way_t do
    forall w: way_t do
      v < w & cache[v].valid & cache[w].valid & cache[v].handle = cache[w].handle
      -> !overlaps(cache[v].base, cache[v].large, cache[w].base, cache[w].large)
    end
  end;

invariant "no old-epoch request outstanding at a purge acknowledge"
  !purge_wait | tdi_run
  | (forall i: ost_t do ost[i].state = OST_FREE | ost[i].state = OST_RESOLVED
                         | ost[i].stale | ost[i].epoch = tdi_epoch end);

liveness "lookup 0 answered" lookup[0].state = LKP_IDLE;
liveness "lookup 1 answered" lookup[1].state = LKP_IDLE;
liveness "security request acknowledged" sec_req = SEC_NONE;
liveness "invalidation completed" !host_inv_outstanding;
liveness "retired handles return" forall h: handle_t do handle_state[h] = HANDLE_FREE | handle_state[h] = HANDLE_BOUND end;
