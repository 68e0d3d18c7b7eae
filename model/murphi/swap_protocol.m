-- State swap protocol, message level

const
  -- Two subbands: with three the check did not end within ten minutes
  TILES: 2;
  WORDS: 2;
  CHAIN_DEPTH: 2;
  RING_DEPTH: 1;
  QUEUE_DEPTH: 2;
  RESETS: 1;

  -- Design rules; the runner sets one false to show the failure it prevents
  MARK_AT_ADMISSION: true;
  DEPARTING_PER_TILE: true;
  LOAD_AFTER_WRITEBACK: true;

type
  subband_t: scalarset(2);
  tile_t: 0..TILES-1;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  link_t: 0..TILES;

  kind_t: enum { JUNK, STATE };
  value_t: record
    kind: kind_t;
    subband: subband_t;
    fresh: boolean;
  end;

  place_t: enum { IN_SRAM, LOADING, IN_TILE, RETURNING };

  ring_word_t: record
    tile: tile_t;
    word: word_t;
    data: value_t;
  end;
  ring_link_t: record
    count: 0..RING_DEPTH;
    slot: array [0..RING_DEPTH-1] of ring_word_t;
  end;

  chain_item_t: record
    change: boolean;
    subband: subband_t;
  end;
  chain_link_t: record
    count: 0..CHAIN_DEPTH;
    slot: array [0..CHAIN_DEPTH-1] of chain_item_t;
  end;

  change_t: record
    new: subband_t;
    held: boolean;
    old: subband_t;
    load_clear: boolean;
    expect_clear: boolean;
    tile_clear: array [tile_t] of boolean;
    issued: array [tile_t] of word_count_t;
  end;

var
  -- sequencer
  current_valid: boolean;
  current: subband_t;
  marks: array [subband_t] of boolean;
  sram: array [subband_t] of array [tile_t] of array [word_t] of value_t;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of change_t;
  departing_valid: array [tile_t] of boolean;
  departing: array [tile_t] of subband_t;
  pending: array [tile_t] of array [word_t] of 0..QUEUE_DEPTH+1;

  -- links: ring link h feeds tile h and link TILES feeds the sequencer
  ring: array [link_t] of ring_link_t;
  chain: array [tile_t] of chain_link_t;

  -- tiles
  state: array [tile_t] of array [word_t] of value_t;
  window: array [tile_t] of boolean;
  swapped: array [tile_t] of boolean;
  loaded: array [tile_t] of array [word_t] of boolean;
  expect_load: array [tile_t] of boolean;

  -- ghosts
  owner: array [subband_t] of array [tile_t] of array [word_t] of place_t;
  requested: array [subband_t] of boolean;
  resets_left: 0..RESETS;

-- Queue helpers

procedure ring_push(h: link_t; m: ring_word_t);
begin
  assert ring[h].count < RING_DEPTH "ring link overflow";
  ring[h].slot[ring[h].count] := m;
  ring[h].count := ring[h].count + 1;
end;

procedure ring_pop(h: link_t);
begin
  for i: 0..RING_DEPTH-1 do
    if i + 1 < ring[h].count then
      ring[h].slot[i] := ring[h].slot[i + 1];
    end;
  end;
  ring[h].count := ring[h].count - 1;
  undefine ring[h].slot[ring[h].count];
end;

procedure chain_push(t: tile_t; item: chain_item_t);
begin
  assert chain[t].count < CHAIN_DEPTH "chain link overflow";
  chain[t].slot[chain[t].count] := item;
  chain[t].count := chain[t].count + 1;
end;

procedure chain_pop(t: tile_t);
begin
  for i: 0..CHAIN_DEPTH-1 do
    if i + 1 < chain[t].count then
      chain[t].slot[i] := chain[t].slot[i + 1];
    end;
  end;
  chain[t].count := chain[t].count - 1;
  undefine chain[t].slot[chain[t].count];
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function is_state(v: value_t; s: subband_t): boolean;
begin
  return v.kind = STATE & v.subband = s;
end;

-- Mark every copy of a word stale except the one the tile or the load holds
procedure make_others_stale(s: subband_t; t: tile_t; w: word_t);
begin
  if is_state(sram[s][t][w], s) then
    sram[s][t][w].fresh := false;
  end;
  for h: link_t do
    for i: 0..RING_DEPTH-1 do
      if i < ring[h].count then
        if ring[h].slot[i].tile = t & ring[h].slot[i].word = w
           & is_state(ring[h].slot[i].data, s) then
          ring[h].slot[i].data.fresh := false;
        end;
      end;
    end;
  end;
end;

-- Oldest change whose burst to tile t is not complete
function burst_index(t: tile_t): 0..QUEUE_DEPTH;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].issued[t] < WORDS then
        return i;
      end;
    end;
  end;
  return QUEUE_DEPTH;
end;

function clear_pending(s: subband_t; t: tile_t; w: word_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].new = s & queue[i].issued[t] <= w & queue[i].expect_clear then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Power-up and main reset

procedure main_reset();
begin
  current_valid := false;
  undefine current;
  queue_count := 0;
  undefine queue;
  for s: subband_t do
    marks[s] := true;
    requested[s] := true;
    for t: tile_t do
      for w: word_t do
        owner[s][t][w] := IN_SRAM;
      end;
    end;
  end;
  for t: tile_t do
    departing_valid[t] := false;
    undefine departing[t];
    window[t] := false;
    swapped[t] := false;
    expect_load[t] := false;
    chain[t].count := 0;
    undefine chain[t].slot;
    for w: word_t do
      pending[t][w] := 0;
      loaded[t][w] := false;
      undefine state[t][w];
      state[t][w].kind := JUNK;
    end;
  end;
  for h: link_t do
    ring[h].count := 0;
    undefine ring[h].slot;
  end;
end;

startstate "power-up"
begin
  main_reset();
  for s: subband_t do
    for t: tile_t do
      for w: word_t do
        undefine sram[s][t][w];
        sram[s][t][w].kind := JUNK;
      end;
    end;
  end;
  resets_left := RESETS;
end;

-- Environment

ruleset s: subband_t do
  rule "admit snapshot"
    current_valid & current = s & !marks[s] & chain[0].count < CHAIN_DEPTH
  ==>
  var item: chain_item_t;
  begin
    item.change := false;
    item.subband := s;
    chain_push(0, item);
  end;

  rule "admit change"
    (!(current_valid & current = s) | marks[s]) & chain[0].count < CHAIN_DEPTH
    & queue_count < QUEUE_DEPTH
  ==>
  var item: chain_item_t;
      c: change_t;
  begin
    c.new := s;
    c.held := current_valid;
    if current_valid then
      c.old := current;
    end;
    c.expect_clear := requested[s];
    requested[s] := false;
    if MARK_AT_ADMISSION then
      c.load_clear := marks[s];
      marks[s] := false;
    else
      c.load_clear := false;
    end;
    for t: tile_t do
      c.tile_clear[t] := false;
      c.issued[t] := 0;
    end;
    queue[queue_count] := c;
    queue_count := queue_count + 1;
    if !DEPARTING_PER_TILE then
      for t: tile_t do
        departing_valid[t] := current_valid;
        if current_valid then
          departing[t] := current;
        end;
      end;
    end;
    current_valid := true;
    current := s;

    item.change := true;
    item.subband := s;
    chain_push(0, item);
  end;

  rule "clear request"
    !requested[s]
  ==>
  begin
    requested[s] := true;
    marks[s] := true;
  end;
end;

rule "main reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  main_reset();
end;

-- Sequencer: issue one load word of the oldest burst for tile t

ruleset t: tile_t do
  rule "issue load"
    burst_index(t) < QUEUE_DEPTH & expect_load[t] & ring[0].count < RING_DEPTH
    & (!LOAD_AFTER_WRITEBACK | queue[burst_index(t)].issued[t] > 0
       | forall w: word_t do pending[t][w] = 0 endforall)
  ==>
  var i: 0..QUEUE_DEPTH-1;
      w: word_t;
      m: ring_word_t;
      s: subband_t;
  begin
    i := burst_index(t);
    w := queue[i].issued[t];
    s := queue[i].new;

    -- Decide the clear and the departing subband at the tile's first word
    if w = 0 then
      if MARK_AT_ADMISSION then
        queue[i].tile_clear[t] := queue[i].load_clear;
      else
        queue[i].tile_clear[t] := marks[s];
        if t = TILES-1 then
          marks[s] := false;
        end;
      end;
      assert queue[i].tile_clear[t] = queue[i].expect_clear
        "load does not follow the clear requests";
      if DEPARTING_PER_TILE then
        departing_valid[t] := queue[i].held;
        if queue[i].held then
          departing[t] := queue[i].old;
        else
          undefine departing[t];
        end;
      end;
    end;

    if queue[i].tile_clear[t] then
      assert owner[s][t][w] = IN_SRAM | owner[s][t][w] = IN_TILE
        "cleared load of a state that is still moving";
    else
      assert owner[s][t][w] = IN_SRAM "load of a state that is not in its SRAM row";
    end;
    owner[s][t][w] := LOADING;
    m.tile := t;
    m.word := w;
    if queue[i].tile_clear[t] then
      make_others_stale(s, t, w);
      if is_state(state[t][w], s) then
        state[t][w].fresh := false;
      end;
      m.data.kind := STATE;
      m.data.subband := s;
      m.data.fresh := true;
    else
      m.data := sram[s][t][w];
    end;
    ring_push(0, m);
    pending[t][w] := pending[t][w] + 1;

    queue[i].issued[t] := w + 1;
    if w + 1 = WORDS then
      expect_load[t] := false;
    end;
    if i = 0 & forall u: tile_t do queue[0].issued[u] = WORDS endforall then
      queue_pop();
    end;
  end;
end;

-- Ring stage of tile h: swap a word tagged for it, pass the rest

ruleset h: tile_t do
  rule "ring stage"
    ring[h].count > 0 & ring[h + 1].count < RING_DEPTH
  ==>
  var m: ring_word_t;
      old: value_t;
      w: word_t;
  begin
    m := ring[h].slot[0];
    ring_pop(h);
    if m.tile = h then
      w := m.word;
      assert window[h] & !loaded[h][w] "load outside the tile's swap window";
      old := state[h][w];
      state[h][w] := m.data;
      if old.kind = STATE & old.fresh then
        assert owner[old.subband][h][w] = IN_TILE "tile held a word it did not own";
        owner[old.subband][h][w] := RETURNING;
      end;
      if m.data.kind = STATE & m.data.fresh then
        assert owner[m.data.subband][h][w] = LOADING "tile took a word that was not loading";
        owner[m.data.subband][h][w] := IN_TILE;
      end;
      m.data := old;
      loaded[h][w] := true;
      if forall u: word_t do loaded[h][u] endforall then
        window[h] := false;
        swapped[h] := true;
        for u: word_t do
          loaded[h][u] := false;
        end;
      end;
    end;
    ring_push(h + 1, m);
  end;
end;

-- Sequencer: write back a returning word or discard it

rule "write back"
  ring[TILES].count > 0
==>
var m: ring_word_t;
    t: tile_t;
    w: word_t;
    s: subband_t;
begin
  m := ring[TILES].slot[0];
  ring_pop(TILES);
  t := m.tile;
  w := m.word;
  assert pending[t][w] > 0 "write-back with no load outstanding";
  pending[t][w] := pending[t][w] - 1;
  if departing_valid[t] then
    s := departing[t];
    assert is_state(m.data, s) "write-back of another subband's state";
    if m.data.fresh then
      assert owner[s][t][w] = RETURNING "write-back of a word that was not returning";
      owner[s][t][w] := IN_SRAM;
    else
      assert owner[s][t][w] != IN_SRAM "a stale write-back overwrites the live row";
    end;
    sram[s][t][w] := m.data;
  else
    assert !(m.data.kind = STATE & m.data.fresh) "a live state was discarded";
  end;
end;

-- Tile chain stage: the first snapshot after a change waits for the swap

ruleset t: tile_t do
  rule "open swap window"
    chain[t].count > 0 & chain[t].slot[0].change & !window[t] & !swapped[t]
  ==>
  begin
    assert !expect_load[t] "swap window opened twice";
    window[t] := true;
    expect_load[t] := true;
  end;
end;

ruleset t: tile_t do
  rule "tile step"
    chain[t].count > 0 & (t = TILES-1 | chain[t + 1].count < CHAIN_DEPTH)
    & (!chain[t].slot[0].change | swapped[t])
  ==>
  var item: chain_item_t;
      s: subband_t;
  begin
    item := chain[t].slot[0];
    chain_pop(t);
    swapped[t] := false;
    s := item.subband;
    for w: word_t do
      assert is_state(state[t][w], s) "tile computes on another subband's state";
      assert state[t][w].fresh "tile computes on a stale state";
      make_others_stale(s, t, w);
    end;
    if t < TILES-1 then
      chain_push(t + 1, item);
    end;
  end;
end;

-- Ownership: each word of each subband is in exactly one place

function owners_agree(): boolean;
var copies: array [subband_t] of array [tile_t] of array [word_t] of 0..(TILES+1)*RING_DEPTH;
    m: ring_word_t;
    place: place_t;
begin
  for s: subband_t do for t: tile_t do for w: word_t do
    copies[s][t][w] := 0;
  end; end; end;
  for h: link_t do
    for i: 0..RING_DEPTH-1 do
      if i < ring[h].count then
        m := ring[h].slot[i];
        if m.data.kind = STATE & m.data.fresh then
          copies[m.data.subband][m.tile][m.word] := copies[m.data.subband][m.tile][m.word] + 1;
        end;
      end;
    end;
  end;
  for s: subband_t do for t: tile_t do for w: word_t do
    place := owner[s][t][w];
    if place = IN_TILE then
      if !(is_state(state[t][w], s) & state[t][w].fresh & copies[s][t][w] = 0) then
        return false;
      end;
    elsif place = IN_SRAM then
      if !(copies[s][t][w] = 0 & !(is_state(state[t][w], s) & state[t][w].fresh)
           & (requested[s] | clear_pending(s, t, w)
              | (is_state(sram[s][t][w], s) & sram[s][t][w].fresh))) then
        return false;
      end;
    else
      if !(copies[s][t][w] = 1 & !(is_state(state[t][w], s) & state[t][w].fresh)) then
        return false;
      end;
    end;
  end; end; end;
  return true;
end;

invariant "one owner" owners_agree();

-- Every started swap completes once admissions pause

liveness "swaps complete"
  queue_count = 0 & forall h: link_t do ring[h].count = 0 endforall
  & forall t: tile_t do !window[t] endforall;
