-- State swap sequencer, cycle by cycle

const
  -- Array size: 8 tiles and 3 phases of 8 slots (24-cycle frame) against 16
  -- and 6 at full size; word count, slots, tile access offsets, ring hop and
  -- the sequencer pipeline are at full size
  TILES: 8;
  PHASES: 3;
  FRAME: 24;
  CHAIN_STEP: 26;
  SPACING: 64;
  STEP: 2;
  CHANGE_COST: 39;

  -- Tile and sequencer timing from sic_pkg; run.sh checks the four offsets
  WORDS: 8;
  ENTRIES: 4;
  SLOTS: 32;
  FULL_TILES: 16;
  SNAPSHOT: 32;
  RING_HOP: 2;
  ADMIT_TO_TILE: 3;
  READ_OFFSET: 11;
  WRITE_OFFSET: 30;

  -- Admission: a change is admitted at word ADMIT_WORD of a phase and its
  -- first burst starts PHASE_AHEAD phases later, 6 cycles on (the lead)
  PHASE_AHEAD: 1;
  ADMIT_WORD: 2;
  GAP: 48;
  MAX_AGE: 255;

  -- Clear requests after the reset marks; more than one did not fit in time
  CLEARS: 1;

  -- Design rules; the runner changes one to show the failure it prevents
  STRICT_ROTATION: true;
  WRITE_DELAY: 1;

type
  subband_t: scalarset(2);
  tile_t: 0..TILES-1;
  word_t: 0..WORDS-1;
  phase_t: 0..PHASES-1;
  age_t: 0..MAX_AGE;
  gap_t: 0..GAP;
  offset_t: -MAX_AGE..MAX_AGE;

  kind_t: enum { JUNK, STATE };
  value_t: record
    kind: kind_t;
    subband: subband_t;
    fresh: boolean;
  end;

  -- Ring word; age, held and old_gap are ghost fields of a load
  ring_word_t: record
    valid: boolean;
    tile: tile_t;
    word: word_t;
    data: value_t;
    load: boolean;
    age: age_t;
    held: boolean;
    old_gap: gap_t;
  end;

  access_t: record
    valid: boolean;
    tile: tile_t;
    word: word_t;
    subband: subband_t;
    zero: boolean;
    data: value_t;
    age: age_t;
    held: boolean;
    old_gap: gap_t;
  end;

  phase_record_t: record
    active: boolean;
    tile: tile_t;
    new: subband_t;
    zero: boolean;
    held: boolean;
    old: subband_t;
    age: age_t;
    old_gap: gap_t;
  end;

var
  -- admission
  frame_phase: phase_t;
  frame_word: word_t;
  admit: boolean;
  change_event: boolean;
  admit_subband: subband_t;
  admit_gap: gap_t;
  change_gap: 0..SPACING;
  change_phase: phase_t;
  last_valid: boolean;
  last_subband: subband_t;
  marks: array [subband_t] of boolean;
  head_valid: boolean;
  head_subband: subband_t;

  -- issue and write-back tables
  phase_record: array [phase_t] of phase_record_t;
  departing_valid: array [tile_t] of boolean;
  departing: array [tile_t] of subband_t;

  -- SRAM access, macro output, load register, ring output register
  read_access: access_t;
  macro_out: ring_word_t;
  load_register: ring_word_t;
  ring_out: ring_word_t;

  -- ring registers of each tile, ring input register, write pipeline
  ring_in_register: array [tile_t] of ring_word_t;
  ring_out_register: array [tile_t] of ring_word_t;
  ring_return: ring_word_t;
  write_pipe: array [1..WRITE_DELAY] of access_t;

  -- memories and tile state
  sram: array [subband_t] of array [tile_t] of array [word_t] of value_t;
  state: array [tile_t] of array [word_t] of value_t;

  -- ghost
  waiting: 0..CHANGE_COST;
  clears_left: 0..CLEARS;

function is_state(v: value_t; s: subband_t): boolean;
begin
  return v.kind = STATE & v.subband = s;
end;

procedure clear_word(var r: ring_word_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_access(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

function returns(r: ring_word_t; s: subband_t; t: tile_t; w: word_t): boolean;
begin
  return r.valid & !r.load & r.tile = t & r.word = w & is_state(r.data, s);
end;

-- A write-back of this word is on its way to the SRAM
function returning(s: subband_t; t: tile_t; w: word_t): boolean;
begin
  for j: tile_t do
    if returns(ring_in_register[j], s, t, w) | returns(ring_out_register[j], s, t, w) then
      return true;
    end;
  end;
  if returns(ring_return, s, t, w) then
    return true;
  end;
  for k: 1..WRITE_DELAY do
    if write_pipe[k].valid then
      if write_pipe[k].tile = t & write_pipe[k].word = w & write_pipe[k].subband = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Swap window of word w for a tile that uses slots base to 31; the arguments
-- are the swap cycle less the diagonal's arrival of the first new snapshot and
-- of the last old one
function in_window(base: 0..FULL_TILES-1; w: word_t; after_new: offset_t;
                   after_old: offset_t; held: boolean): boolean;
var first: 0..SLOTS-1;
    last: 0..SLOTS-1;
begin
  last := ENTRIES * w + ENTRIES - 1;
  if last < base then
    return true;
  end;
  if ENTRIES * w > base then
    first := ENTRIES * w;
  else
    first := base;
  end;
  if held & after_old < WRITE_OFFSET + last - base + 1 then
    return false;
  end;
  return after_new <= READ_OFFSET + first - base - 1;
end;

-- One clock cycle
procedure cycle(new_head: boolean; new_subband: subband_t;
                clear_valid: boolean; clear_subband: subband_t);
var
  next_phase: phase_t;
  next_word: word_t;
  record_index: phase_t;
  r: phase_record_t;
  read_next: access_t;
  write_next: access_t;
  m: ring_word_t;
  w: word_t;
  after_new: offset_t;
  same: boolean;
  admit_next: boolean;
begin
  -- SRAM ports: a read and a write never meet on one macro
  if read_access.valid & write_pipe[WRITE_DELAY].valid then
    assert read_access.word != write_pipe[WRITE_DELAY].word
      "read and write on one macro in one cycle";
  end;

  -- Swaps land inside each tile's window
  for j: tile_t do
    if ring_in_register[j].valid & ring_in_register[j].tile = j then
      assert ring_in_register[j].load "write-back swapped a second time";
      w := ring_in_register[j].word;
      after_new := ring_in_register[j].age - ADMIT_TO_TILE - j * CHAIN_STEP;
      for base: 0..FULL_TILES-1 do
        assert in_window(base, w, after_new, after_new + ring_in_register[j].old_gap,
                         ring_in_register[j].held)
          "swap outside the tile's window";
      end;
    end;
  end;

  -- Write-back lookup from the ring input register
  clear_access(write_next);
  if ring_return.valid then
    assert !ring_return.load "load came back without a swap";
    if departing_valid[ring_return.tile] then
      write_next.valid := true;
      write_next.tile := ring_return.tile;
      write_next.word := ring_return.word;
      write_next.subband := departing[ring_return.tile];
      write_next.zero := false;
      write_next.data := ring_return.data;
      assert is_state(ring_return.data, departing[ring_return.tile])
        "write-back of another subband's state";
    else
      assert ring_return.data.kind = JUNK "a live state was discarded";
    end;
  end;

  -- SRAM read and write
  clear_word(m);
  if read_access.valid then
    m.valid := true;
    m.tile := read_access.tile;
    m.word := read_access.word;
    m.load := true;
    m.age := read_access.age;
    m.held := read_access.held;
    m.old_gap := read_access.old_gap;
    if read_access.zero then
      m.data.kind := STATE;
      m.data.subband := read_access.subband;
      m.data.fresh := true;
    else
      m.data := sram[read_access.subband][read_access.tile][read_access.word];
      assert is_state(m.data, read_access.subband) & m.data.fresh
        "load of a row that does not hold the latest state";
    end;
  end;
  if write_pipe[WRITE_DELAY].valid then
    alias a: write_pipe[WRITE_DELAY] do
      if !a.data.fresh & sram[a.subband][a.tile][a.word].kind = STATE then
        assert !sram[a.subband][a.tile][a.word].fresh "a stale write-back overwrites the latest state";
      end;
      sram[a.subband][a.tile][a.word] := a.data;
    end;
  end;
  for k: 1..WRITE_DELAY do
    alias j: WRITE_DELAY + 1 - k do
      if j = 1 then
        write_pipe[j] := write_next;
      else
        write_pipe[j] := write_pipe[j - 1];
      end;
    end;
  end;

  -- Ring: sequencer input, tile stages from the last back, sequencer output
  ring_return := ring_out_register[TILES-1];
  for jj: tile_t do
    alias j: TILES-1-jj do
      ring_out_register[j] := ring_in_register[j];
      if ring_out_register[j].valid & ring_out_register[j].load then
        ring_out_register[j].age := ring_out_register[j].age + 1;
      end;
      if ring_in_register[j].valid & ring_in_register[j].tile = j then
        w := ring_in_register[j].word;
        ring_out_register[j].data := state[j][w];
        if state[j][w].kind = STATE & ring_in_register[j].data.kind = STATE then
          if state[j][w].subband = ring_in_register[j].data.subband then
            ring_out_register[j].data.fresh := false;
          end;
        end;
        ring_out_register[j].load := false;
        undefine ring_out_register[j].age;
        undefine ring_out_register[j].held;
        undefine ring_out_register[j].old_gap;
        state[j][w] := ring_in_register[j].data;
        -- The tile may change the word from now on
        if state[j][w].kind = STATE then
          alias s: state[j][w].subband do
            if is_state(sram[s][j][w], s) then
              sram[s][j][w].fresh := false;
            end;
          end;
        end;
      end;
      if j = 0 then
        ring_in_register[j] := ring_out;
      else
        ring_in_register[j] := ring_out_register[j-1];
      end;
      if ring_in_register[j].valid & ring_in_register[j].load then
        ring_in_register[j].age := ring_in_register[j].age + 1;
      end;
    end;
  end;
  ring_out := load_register;
  if ring_out.valid then
    ring_out.age := ring_out.age + 1;
  end;
  load_register := macro_out;
  if load_register.valid then
    load_register.age := load_register.age + 1;
  end;
  macro_out := m;
  if macro_out.valid then
    macro_out.age := macro_out.age + 1;
  end;

  -- Issue the load of the next cycle's slot
  if frame_word = WORDS-1 then
    next_word := 0;
    next_phase := (frame_phase + 1) % PHASES;
  else
    next_word := frame_word + 1;
    next_phase := frame_phase;
  end;
  clear_access(read_next);
  for p: phase_t do
    if phase_record[p].active then
      phase_record[p].age := phase_record[p].age + 1;
    end;
  end;
  r := phase_record[next_phase];
  if r.active then
    read_next.valid := true;
    read_next.tile := r.tile;
    read_next.word := next_word;
    read_next.subband := r.new;
    read_next.zero := r.zero;
    read_next.age := r.age + 1;
    read_next.held := r.held;
    read_next.old_gap := r.old_gap;
    if r.zero then
      assert !returning(r.new, r.tile, next_word) "cleared load overtakes a write-back";
      if is_state(sram[r.new][r.tile][next_word], r.new) then
        sram[r.new][r.tile][next_word].fresh := false;
      end;
    end;
    if next_word = 0 then
      departing_valid[r.tile] := r.held;
      if r.held then
        departing[r.tile] := r.old;
      else
        undefine departing[r.tile];
      end;
    end;
    if next_word = WORDS-1 then
      if r.tile = TILES-1 then
        undefine phase_record[next_phase];
        phase_record[next_phase].active := false;
      else
        phase_record[next_phase].tile := r.tile + 1;
      end;
    end;
  end;
  read_access := read_next;

  -- Admission decision for the next cycle
  same := head_valid & last_valid & head_subband = last_subband & !marks[head_subband]
          & !(clear_valid & clear_subband = head_subband);
  if same then
    admit_next := !admit & admit_gap >= SNAPSHOT - 1;
  elsif STRICT_ROTATION then
    admit_next := head_valid & !admit & admit_gap >= GAP - 1
                  & change_gap >= SPACING - 1
                  & frame_phase = change_phase & frame_word = ADMIT_WORD - 1;
  else
    admit_next := head_valid & !admit & admit_gap >= GAP - 1 & frame_word = ADMIT_WORD - 1
                  & !phase_record[(frame_phase + PHASE_AHEAD) % PHASES].active;
  end;

  -- Cost of a head that waits beyond one snapshot
  if admit then
    waiting := 0;
  elsif head_valid & admit_gap >= SNAPSHOT then
    assert waiting < CHANGE_COST "a change costs more than its budget";
    waiting := waiting + 1;
  end;

  -- Admission: phase record, clear mark, counters
  if admit & change_event then
    if STRICT_ROTATION then
      record_index := (change_phase + PHASE_AHEAD) % PHASES;
      change_phase := (change_phase + STEP) % PHASES;
    else
      record_index := (frame_phase + PHASE_AHEAD) % PHASES;
    end;
    assert !phase_record[record_index].active "phase taken while busy";
    alias rec: phase_record[record_index] do
      rec.active := true;
      rec.tile := 0;
      rec.new := admit_subband;
      rec.zero := marks[admit_subband];
      rec.held := last_valid;
      if last_valid then
        rec.old := last_subband;
      end;
      rec.age := 0;
      rec.old_gap := admit_gap;
    end;
    marks[admit_subband] := false;
    change_gap := 1;
  elsif change_gap < SPACING then
    change_gap := change_gap + 1;
  end;
  if clear_valid then
    marks[clear_subband] := true;
    clears_left := clears_left - 1;
  end;
  if admit then
    admit_gap := 1;
    last_valid := true;
    last_subband := admit_subband;
  elsif admit_gap < GAP then
    admit_gap := admit_gap + 1;
  end;

  -- Outputs and head of the next cycle
  change_event := admit_next & !same;
  if admit_next then
    admit_subband := head_subband;
  else
    undefine admit_subband;
  end;
  if !(head_valid & !admit) then
    head_valid := new_head;
    if new_head then
      head_subband := new_subband;
    else
      undefine head_subband;
    end;
  end;
  admit := admit_next;

  frame_phase := next_phase;
  frame_word := next_word;
end;

startstate "reset"
begin
  frame_phase := 0;
  frame_word := 0;
  admit := false;
  change_event := false;
  undefine admit_subband;
  admit_gap := GAP;
  change_gap := SPACING;
  change_phase := PHASES - PHASE_AHEAD;
  last_valid := false;
  undefine last_subband;
  head_valid := false;
  undefine head_subband;
  for s: subband_t do
    marks[s] := true;
    for t: tile_t do
      for w: word_t do
        undefine sram[s][t][w];
        sram[s][t][w].kind := JUNK;
      end;
    end;
  end;
  for p: phase_t do
    undefine phase_record[p];
    phase_record[p].active := false;
  end;
  for t: tile_t do
    departing_valid[t] := false;
    undefine departing[t];
    clear_word(ring_in_register[t]);
    clear_word(ring_out_register[t]);
    for w: word_t do
      undefine state[t][w];
      state[t][w].kind := JUNK;
    end;
  end;
  clear_access(read_access);
  for k: 1..WRITE_DELAY do
    clear_access(write_pipe[k]);
  end;
  clear_word(macro_out);
  clear_word(load_register);
  clear_word(ring_out);
  clear_word(ring_return);
  waiting := 0;
  clears_left := CLEARS;
end;

-- Inputs: a new head when none is held, and a clear request

function head_free(): boolean;
begin
  return !(head_valid & !admit);
end;

rule "idle"
  true
==>
var s: subband_t;
begin
  undefine s;
  cycle(false, s, false, s);
end;

ruleset h: subband_t do
  rule "head"
    head_free()
  ==>
  var s: subband_t;
  begin
    undefine s;
    cycle(true, h, false, s);
  end;
end;

ruleset c: subband_t do
  rule "clear"
    !marks[c] & clears_left > 0
  ==>
  var s: subband_t;
  begin
    undefine s;
    cycle(false, s, true, c);
  end;
end;

ruleset h: subband_t; c: subband_t do
  rule "head and clear"
    head_free() & !marks[c] & clears_left > 0
  ==>
  begin
    cycle(true, h, true, c);
  end;
end;
