-- Leaf state fetch and write-back pipeline of one branch, one rule firing per clock edge

const
  LEAF_COUNT: 3;
  SUBCARRIERS: 32;
  PILOT_SPACING: 4;
  DELAY_STAGES: 14;
  SHADOW_EDGE: 6;
  SHADOW_DEADLINE: 8;
  LOOP_LATENCY: 6;
  LATE_LANDING: 2;
  GAPS_PER_SUBCHANNEL: 2;
  SWEEP_MIN: 16;
  VERSION_COUNT: 16;

type
  leaf_t: scalarset(LEAF_COUNT);
  version_t: 0..VERSION_COUNT-1;
  position_t: 0..SUBCARRIERS-1;
  fetch_edge_t: 0..DELAY_STAGES;
  age_t: 0..LOOP_LATENCY-1;
  slot_t: 0..1;
  token_t: enum { EMPTY, PILOT, FIRST };
  kind_t: enum { GUARD, NORMAL, BURST };
  source_t: enum { UNLOADED, FROM_ACTIVE, FROM_WRITEBACK, FROM_SRAM, FROM_INITIAL };

  entry_t: record
    kind: kind_t;
    leaf: leaf_t;
  end;

  leaf_state_t: record
    valid: boolean;
    leaf: leaf_t;
    version: version_t;
  end;

  fetch_t: record
    busy: boolean;
    edge: fetch_edge_t;
    entry: entry_t;
    from_active: boolean;
    from_writeback: boolean;
    source: source_t;
    word: version_t;
  end;

  update_t: record
    busy: boolean;
    leaf: leaf_t;
    index: version_t;
    age: age_t;
    crossed: boolean;
    dead: boolean;
  end;

var
  -- sample port and sequencer (top)
  position: position_t;
  gaps_left: 0..GAPS_PER_SUBCHANNEL;
  entry_k: entry_t;
  entry_k_minus_1: entry_t;
  fetch: fetch_t;

  -- branch
  line: array [0..DELAY_STAGES-1] of token_t;
  shadow: leaf_state_t;
  active: leaf_state_t;
  current_kind: kind_t;
  writeback: leaf_state_t;
  write_pending: boolean;
  write_hold: 0..LATE_LANDING;
  last_swap: boolean;
  loop: array [slot_t] of update_t;
  sram: array [leaf_t] of version_t;
  sweeping: boolean;
  sweep_edges: 0..SWEEP_MIN;
  init_done: boolean;

  -- reference: updates in each leaf's own sequence
  truth: array [leaf_t] of version_t;
  resets_left: 0..1;

procedure clear_state(var s: leaf_state_t);
begin
  s.valid := false;
  undefine s.leaf;
  undefine s.version;
end;

procedure clear_fetch();
begin
  undefine fetch;
  fetch.busy := false;
end;

procedure clear_update(slot: slot_t);
begin
  undefine loop[slot];
  loop[slot].busy := false;
end;

procedure clear_guard_entry(var e: entry_t);
begin
  e.kind := GUARD;
  undefine e.leaf;
end;

function same_leaf(s: leaf_state_t; l: leaf_t): boolean;
begin
  return s.valid & s.leaf = l;
end;

function next_version(v: version_t): version_t;
begin
  return (v + 1) % VERSION_COUNT;
end;

-- Updates still in flight that will be applied to the active chain.
function pending_on_active(): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for slot: slot_t do
    if loop[slot].busy & !loop[slot].dead & !(loop[slot].crossed & last_swap) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Branch reset: registers invalid, SRAM unknown until the sweep is over.
procedure branch_reset(whole: boolean);
begin
  for stage: 0..DELAY_STAGES-1 do
    line[stage] := EMPTY;
  endfor;

  -- the sequencer half of a fetch (edges 0 to 2) survives a branch-only reset
  if whole | (fetch.busy & fetch.edge >= 3) then
    clear_fetch();
  endif;
  if whole then
    clear_guard_entry(entry_k);
    clear_guard_entry(entry_k_minus_1);
  endif;

  clear_state(shadow);
  clear_state(active);
  undefine current_kind;
  clear_state(writeback);
  write_pending := false;
  undefine write_hold;
  undefine last_swap;
  for slot: slot_t do
    clear_update(slot);
  endfor;
  for l: leaf_t do
    undefine sram[l];
    truth[l] := 0;
  endfor;
  sweeping := true;
  sweep_edges := 0;
  init_done := false;
end;

procedure land(slot: slot_t);
var
  u: update_t;
begin
  u := loop[slot];
  if u.crossed & last_swap then
    assert same_leaf(writeback, u.leaf) "late update finds another leaf in the write-back register";
    assert write_pending "late update lands after the write-back was written";
    assert writeback.version = u.index "update applied out of order";
    writeback.version := next_version(writeback.version);
  else
    assert same_leaf(active, u.leaf) "update finds another leaf in the active state";
    assert active.version = u.index "update applied out of order";
    active.version := next_version(active.version);
  endif;
  if !u.dead then
    truth[u.leaf] := next_version(truth[u.leaf]);
  endif;
  clear_update(slot);
end;

procedure edge(valid: boolean; land_head: boolean; arriving: entry_t);
var
  entering: token_t;
  arrival: token_t;
  sram_read: boolean;
  sram_write: boolean;
  head: slot_t;
  elapsed: 0..LOOP_LATENCY;
  boundary: boolean;
  source: source_t;
  incoming: entry_t;
begin
  entering := line[DELAY_STAGES-1];
  sram_read := false;
  sram_write := false;

  -- fetch pipeline
  if fetch.busy then
    fetch.edge := fetch.edge + 1;

    if fetch.edge = 4 then
      if sweeping | fetch.entry.kind = GUARD then
        fetch.source := UNLOADED;
      elsif fetch.entry.kind = BURST then
        fetch.source := FROM_INITIAL;
      elsif fetch.from_active & same_leaf(active, fetch.entry.leaf) then
        fetch.source := FROM_ACTIVE;
      elsif fetch.from_writeback & same_leaf(writeback, fetch.entry.leaf) then
        fetch.source := FROM_WRITEBACK;
      else
        fetch.source := FROM_SRAM;
        assert !isundefined(sram[fetch.entry.leaf]) "state SRAM read before the sweep is over";
        fetch.word := sram[fetch.entry.leaf];
        sram_read := true;
      endif;
    endif;

    if fetch.edge = SHADOW_EDGE then
      switch fetch.source
      case FROM_SRAM:
        shadow.valid := true;
        shadow.leaf := fetch.entry.leaf;
        shadow.version := fetch.word;
      case FROM_WRITEBACK:
        shadow := writeback;
      case FROM_INITIAL:
        shadow.valid := true;
        shadow.leaf := fetch.entry.leaf;
        shadow.version := 0;
      else
      endswitch;
      undefine fetch.word;
    endif;
  endif;

  -- state SRAM write, in an edge without a read
  if write_pending then
    if write_hold > 0 then
      write_hold := write_hold - 1;
    elsif !sram_read then
      sram[writeback.leaf] := writeback.version;
      write_pending := false;
      undefine write_hold;
      sram_write := true;
    endif;
  endif;
  assert !(sram_read & sram_write) "state SRAM read and write in one edge";

  -- phase loop landings, oldest first
  head := 0;
  if loop[1].busy & (!loop[0].busy | loop[1].age > loop[0].age) then
    head := 1;
  endif;
  if loop[head].busy then
    elapsed := loop[head].age + 1;
    if elapsed = LOOP_LATENCY | land_head then
      land(head);
    else
      loop[head].age := elapsed;
    endif;
  endif;
  for slot: slot_t do
    if slot != head & loop[slot].busy then
      loop[slot].age := loop[slot].age + 1;
    endif;
  endfor;

  -- subchannel boundary at the equalizer
  boundary := entering = FIRST;
  if fetch.busy & fetch.edge = DELAY_STAGES then
    if boundary then
      source := fetch.source;
      incoming := fetch.entry;
      if source = FROM_ACTIVE then
        assert same_leaf(active, incoming.leaf) "from_active without the leaf in the active state";
        last_swap := false;
      else
        last_swap := true;
        if active.valid then
          assert !write_pending "write-back register overwritten before its SRAM write";
          writeback := active;
          write_pending := true;
          write_hold := LATE_LANDING;
        endif;
        if source = UNLOADED then
          clear_state(active);
        else
          assert shadow.valid & shadow.leaf = incoming.leaf "shadow not valid at the boundary";
          active := shadow;
          if source = FROM_INITIAL then
            truth[incoming.leaf] := 0;
            for slot: slot_t do
              if loop[slot].busy & loop[slot].leaf = incoming.leaf then
                loop[slot].dead := true;
              endif;
            endfor;
          endif;
          assert active.version = truth[active.leaf] "fetch returned a stale leaf state";
          init_done := true;
        endif;
      endif;
      current_kind := incoming.kind;
      for slot: slot_t do
        if loop[slot].busy then
          assert !loop[slot].crossed "update in flight across two boundaries";
          loop[slot].crossed := true;
        endif;
      endfor;
    else
      assert fetch.source = UNLOADED "fetch lost its subchannel";
    endif;
    clear_fetch();
    clear_state(shadow);
  else
    assert !boundary "boundary without a fetch exactly 14 edges earlier";
  endif;

  -- pilot enters the equalizer
  if (entering = PILOT | entering = FIRST) & active.valid then
    assert pending_on_active() <= 1 "pilot enters before the update two pilots back has landed";
    if !loop[0].busy then
      head := 0;
    else
      assert !loop[1].busy "more than two updates in flight";
      head := 1;
    endif;
    loop[head].index := (active.version + pending_on_active()) % VERSION_COUNT;
    loop[head].busy := true;
    loop[head].leaf := active.leaf;
    loop[head].age := 0;
    loop[head].crossed := false;
    loop[head].dead := false;
  endif;

  -- sample port, grant read on subcarrier 0
  if valid then
    if position = 0 then
      arrival := FIRST;
    elsif position % PILOT_SPACING = 0 then
      arrival := PILOT;
    else
      arrival := EMPTY;
    endif;
  else
    arrival := EMPTY;
    gaps_left := gaps_left - 1;
  endif;

  if valid & position = 0 then
    assert !fetch.busy "grant read while the previous fetch is in flight";
    fetch.busy := true;
    fetch.edge := 0;
    fetch.entry := arriving;
    fetch.from_active := arriving.kind = NORMAL & entry_k.kind != GUARD
                         & entry_k.leaf = arriving.leaf;
    fetch.from_writeback := arriving.kind = NORMAL & !fetch.from_active
                            & entry_k_minus_1.kind != GUARD
                            & entry_k_minus_1.leaf = arriving.leaf;
    entry_k_minus_1 := entry_k;
    entry_k := arriving;
    gaps_left := GAPS_PER_SUBCHANNEL;
  endif;

  if valid then
    position := (position + 1) % SUBCARRIERS;
  endif;

  for stage := DELAY_STAGES-1 to 1 by -1 do
    line[stage] := line[stage-1];
  endfor;
  line[0] := arrival;

  if sweeping & sweep_edges < SWEEP_MIN then
    sweep_edges := sweep_edges + 1;
  endif;
end;

startstate "after reset"
  position := 0;
  gaps_left := GAPS_PER_SUBCHANNEL;
  clear_guard_entry(entry_k);
  clear_guard_entry(entry_k_minus_1);
  clear_fetch();
  resets_left := 1;
  branch_reset(true);
end;

ruleset valid: boolean; land_head: boolean do
  rule "edge"
    (valid | gaps_left > 0) & !(valid & position = 0)
  ==>
  var
    none: entry_t;
  begin
    clear_guard_entry(none);
    edge(valid, land_head, none);
  end;
endruleset;

ruleset kind: kind_t; leaf: leaf_t; land_head: boolean do
  rule "edge with subcarrier 0 at the port"
    position = 0
  ==>
  var
    arriving: entry_t;
  begin
    arriving.kind := kind;
    if kind = GUARD then
      undefine arriving.leaf;
    else
      arriving.leaf := leaf;
    endif;
    edge(true, land_head, arriving);
  end;
endruleset;

ruleset whole: boolean do
  rule "reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    branch_reset(whole);
  end;
endruleset;

rule "sweep over"
  sweeping & sweep_edges = SWEEP_MIN
==>
begin
  sweeping := false;
  undefine sweep_edges;
  for l: leaf_t do
    sram[l] := 0;
  endfor;
end;

invariant "active state holds the leaf's latest version"
  active.valid -> active.version = truth[active.leaf];

invariant "write-back register holds the leaf's latest version"
  writeback.valid & !same_leaf(active, writeback.leaf)
  -> writeback.version = truth[writeback.leaf];

invariant "state SRAM holds the latest version of every leaf not held in a register"
  !sweeping -> forall l: leaf_t do
    same_leaf(active, l) | same_leaf(writeback, l) | sram[l] = truth[l]
  endforall;

invariant "a branch that has joined never runs a leaf subchannel without its state"
  init_done & !isundefined(current_kind) & current_kind != GUARD -> active.valid;

invariant "shadow valid within 8 edges of the grant read"
  fetch.busy & fetch.edge >= SHADOW_DEADLINE
  & (fetch.source = FROM_SRAM | fetch.source = FROM_WRITEBACK | fetch.source = FROM_INITIAL)
  -> shadow.valid & shadow.leaf = fetch.entry.leaf;
