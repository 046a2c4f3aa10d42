-- Leaf state fetch, phase loop slots and write-back of one branch, one rule firing per clock edge

const
  LEAF_COUNT: 6;
  SLOTS: 4;
  SUBCARRIERS: 4;
  PILOT_SPACING: 4;
  DELAY_STAGES: 14;
  READ_EDGE: 4;
  SHADOW_EDGE: 6;
  SHADOW_DEADLINE: 8;
  LOOP_LATENCY: 6;
  WINDOW: 12;
  STARTS_PER_WINDOW: 4;
  GAPS_PER_SUBCHANNEL: 0;
  SWEEP_MIN: 2;
  START_LIMIT: 6;
  BURST_LIMIT: 1;

type
  leaf_t: scalarset(LEAF_COUNT);
  slot_t: 0..SLOTS-1;
  stage_index_t: 0..DELAY_STAGES-1;
  loop_index_t: 0..LOOP_LATENCY-1;
  position_t: 0..SUBCARRIERS-1;
  token_t: enum { EMPTY, PILOT, FIRST };
  kind_t: enum { GUARD, NORMAL, BURST };
  source_t: enum { NONE, INITIAL, STORED };

  entry_t: record
    kind: kind_t;
    leaf: leaf_t;
  end;

  -- A copy is fresh while it holds every update of its leaf's current run.
  -- Versions are not kept, because a copy that misses one update can never
  -- catch up legally.
  copy_t: record
    valid: boolean;
    leaf: leaf_t;
    fresh: boolean;
  end;

  -- Subcarrier 0 carries the fetch of its subchannel down the delay line.
  -- fresh is the SRAM word from edge 4 and the shadow from edge 6.
  stage_t: record
    token: token_t;
    entry: entry_t;
    from_active: boolean;
    source: source_t;
    fresh: boolean;
    shadow_valid: boolean;
  end;

  update_t: record
    busy: boolean;
    leaf: leaf_t;
    in_slot: boolean;
    slot: slot_t;
    earlier_run: boolean;
  end;

var
  -- sample port and sequencer
  position: position_t;
  gaps_left: 0..GAPS_PER_SUBCHANNEL;
  previous: entry_t;
  starts_left: 0..START_LIMIT;
  bursts_left: 0..BURST_LIMIT;

  -- branch
  line: array [stage_index_t] of stage_t;
  active: copy_t;
  slots: array [slot_t] of copy_t;
  loop: array [loop_index_t] of update_t;
  writeback: copy_t;
  write_pending: boolean;
  sram: array [leaf_t] of boolean;
  sweeping: boolean;
  sweep_edges: 0..SWEEP_MIN;
  init_done: boolean;

procedure clear_copy(var c: copy_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.token := EMPTY;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.busy := false;
end;

procedure clear_guard_entry(var e: entry_t);
begin
  undefine e;
  e.kind := GUARD;
end;

function holds(c: copy_t; l: leaf_t): boolean;
begin
  return c.valid & c.leaf = l;
end;

function starts_in_window(): 0..WINDOW;
var
  count: 0..WINDOW;
begin
  count := 0;
  for s := 0 to WINDOW-2 do
    if line[s].token = FIRST then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function start_allowed(): boolean;
begin
  return starts_left > 0 & starts_in_window() < STARTS_PER_WINDOW;
end;

-- An update has landed on one copy of leaf l, so every other copy is old.
procedure supersede(l: leaf_t);
begin
  if holds(active, l) then
    active.fresh := false;
  endif;
  for j: slot_t do
    if holds(slots[j], l) then
      slots[j].fresh := false;
    endif;
  endfor;
  if holds(writeback, l) then
    writeback.fresh := false;
  endif;
  if !isundefined(sram[l]) then
    sram[l] := false;
  endif;
  for s: stage_index_t do
    if line[s].token = FIRST & !isundefined(line[s].fresh) then
      if line[s].entry.leaf = l then
        line[s].fresh := false;
      endif;
    endif;
  endfor;
end;

-- The copy that a load of leaf l would take, or the SRAM word.
function newest_is_fresh(l: leaf_t): boolean;
begin
  if holds(active, l) then
    return active.fresh;
  endif;
  for j: slot_t do
    if holds(slots[j], l) then
      return slots[j].fresh;
    endif;
  endfor;
  if holds(writeback, l) then
    return writeback.fresh;
  endif;
  return sram[l];
end;

procedure apply(var target: copy_t; u: update_t);
begin
  assert holds(target, u.leaf) "update lands on a state of another leaf";
  if u.earlier_run then
    assert !target.fresh "update of an earlier run lands on the new run of its leaf";
  else
    assert target.fresh "update lands on a state that is not the newest of its leaf";
    supersede(u.leaf);
    target.fresh := true;
  endif;
end;

-- Reset of the branch alone or of the whole clk_dsp domain. The sample
-- port is not reset, so the subchannels in the delay line keep counting
-- for the input bound but are dropped as guard.
procedure branch_reset(whole: boolean);
begin
  for s: stage_index_t do
    if line[s].token = FIRST then
      clear_guard_entry(line[s].entry);
      line[s].from_active := false;
      undefine line[s].fresh;
      line[s].shadow_valid := false;
      if s >= READ_EDGE-1 then
        line[s].source := NONE;
      endif;
    endif;
  endfor;
  if whole then
    clear_guard_entry(previous);
  endif;

  clear_copy(active);
  for j: slot_t do
    clear_copy(slots[j]);
  endfor;
  for s: loop_index_t do
    clear_update(loop[s]);
  endfor;
  clear_copy(writeback);
  write_pending := false;
  for l: leaf_t do
    undefine sram[l];
  endfor;
  sweeping := true;
  sweep_edges := 0;
  init_done := false;
end;

procedure edge(valid: boolean; start: boolean; arriving: entry_t);
var
  reading: boolean;
  writing: boolean;
  register_free: boolean;
  offering: boolean;
  offered: slot_t;
  boundary: boolean;
  continuing: boolean;
  incoming: copy_t;
  returning: boolean;
  returned: slot_t;
  leaving: boolean;
  free_found: boolean;
  first_free: slot_t;
  started: update_t;
  arrival: stage_t;
begin
  -- state SRAM read at edge 4
  reading := false;
  if line[READ_EDGE-1].token = FIRST then
    if sweeping | line[READ_EDGE-1].entry.kind = GUARD then
      assert !init_done | line[READ_EDGE-1].entry.kind = GUARD
        "branch that has joined runs a leaf subchannel without its state";
      line[READ_EDGE-1].source := NONE;
      clear_guard_entry(line[READ_EDGE-1].entry);
      line[READ_EDGE-1].from_active := false;
    elsif line[READ_EDGE-1].entry.kind = BURST then
      line[READ_EDGE-1].source := INITIAL;
    else
      line[READ_EDGE-1].source := STORED;
      assert !isundefined(sram[line[READ_EDGE-1].entry.leaf]) "state SRAM read before the sweep is over";
      if holds(writeback, line[READ_EDGE-1].entry.leaf) then
        line[READ_EDGE-1].fresh := writeback.fresh;
      else
        line[READ_EDGE-1].fresh := sram[line[READ_EDGE-1].entry.leaf];
      endif;
      reading := true;
    endif;
  endif;

  -- shadow at edge 6
  if line[SHADOW_EDGE-1].token = FIRST & line[SHADOW_EDGE-1].source != NONE then
    if line[SHADOW_EDGE-1].source = STORED
       & holds(writeback, line[SHADOW_EDGE-1].entry.leaf) then
      line[SHADOW_EDGE-1].fresh := writeback.fresh;
    endif;
    line[SHADOW_EDGE-1].shadow_valid := true;
  endif;

  -- state SRAM write
  register_free := !write_pending;
  writing := write_pending & !reading & !sweeping;
  if writing then
    sram[writeback.leaf] := writeback.fresh;
    write_pending := false;
    register_free := true;

  endif;
  assert !(reading & writing) "state SRAM read and write in one edge";

  -- boundary kind, decided before anything moves
  boundary := line[DELAY_STAGES-1].token = FIRST;
  continuing := false;
  if boundary then
    if line[DELAY_STAGES-1].from_active & active.valid then
      assert active.leaf = line[DELAY_STAGES-1].entry.leaf "from_active while the active state holds another leaf";
    endif;
    continuing := line[DELAY_STAGES-1].source = STORED & line[DELAY_STAGES-1].from_active
                  & holds(active, line[DELAY_STAGES-1].entry.leaf);
  endif;

  -- oldest slot to the write-back register
  offering := false;
  for j: slot_t do
    if slots[j].valid then
      offering := true;
      offered := j;
    endif;
  endfor;
  if offering then
    for s: loop_index_t do
      if loop[s].busy & loop[s].in_slot & loop[s].slot = offered then
        offering := false;
      endif;
    endfor;
  endif;

  if offering & !(boundary & !continuing) & register_free then
    assert !write_pending "write-back register overwritten before its SRAM write";
    writeback := slots[offered];
    write_pending := true;
    clear_copy(slots[offered]);

    -- Each fetch from its read to its boundary takes the state of its leaf
    -- that the register captures. Without it, a state handed on after the
    -- read, written and followed by another leaf in the register would
    -- leave its boundary only the stale SRAM word.
    for s := READ_EDGE-1 to DELAY_STAGES-1 do
      if line[s].token = FIRST & line[s].source = STORED then
        if line[s].entry.leaf = writeback.leaf then
          line[s].fresh := writeback.fresh;
        endif;
      endif;
    endfor;
  endif;

  -- update landing, 6 edges after its pilot
  if loop[LOOP_LATENCY-1].busy then
    if loop[LOOP_LATENCY-1].in_slot then
      apply(slots[loop[LOOP_LATENCY-1].slot], loop[LOOP_LATENCY-1]);
    else
      apply(active, loop[LOOP_LATENCY-1]);
    endif;
    clear_update(loop[LOOP_LATENCY-1]);
  endif;

  -- boundary that breaks the sequence
  if boundary & !continuing then
    alias entering: line[DELAY_STAGES-1] do
      clear_copy(incoming);
      returning := false;
      switch entering.source
      case INITIAL:
        supersede(entering.entry.leaf);
        for s: loop_index_t do
          if loop[s].busy & loop[s].leaf = entering.entry.leaf then
            loop[s].earlier_run := true;
          endif;
        endfor;
        incoming.valid := true;
        incoming.leaf := entering.entry.leaf;
        incoming.fresh := true;
        init_done := true;
      case STORED:
        for j: slot_t do
          if !returning & holds(slots[j], entering.entry.leaf) then
            returning := true;
            returned := j;
          endif;
        endfor;
        if returning then
          incoming := slots[returned];
          clear_copy(slots[returned]);
        elsif holds(writeback, entering.entry.leaf) then
          incoming := writeback;
        else
          assert entering.shadow_valid "shadow not valid at the boundary";
          incoming.valid := true;
          incoming.leaf := entering.entry.leaf;
          incoming.fresh := entering.fresh;
        endif;
        assert incoming.fresh "state loaded at the boundary is not the newest of its leaf";
        init_done := true;
      else
      endswitch;
    endalias;

    -- outgoing state into slot 0
    leaving := active.valid;
    if leaving then
      free_found := false;
      for j: slot_t do
        if !free_found & !slots[j].valid then
          free_found := true;
          first_free := j;
        endif;
      endfor;
      if !free_found then
        error "state dropped from the slots";
      endif;
      for j := SLOTS-1 to 1 by -1 do
        if j <= first_free then
          slots[j] := slots[j-1];
        endif;
      endfor;
      slots[0] := active;
    endif;

    -- updates in flight follow their states
    for s := 0 to LOOP_LATENCY-2 do
      if loop[s].busy then
        if !loop[s].in_slot then
          assert leaving "update in flight for an invalid active state";
          loop[s].in_slot := true;
          loop[s].slot := 0;
        elsif returning & loop[s].slot = returned then
          loop[s].in_slot := false;
          undefine loop[s].slot;
        elsif leaving & loop[s].slot < first_free then
          loop[s].slot := loop[s].slot + 1;
        endif;
      endif;
    endfor;

    active := incoming;
  endif;

  -- pilot enters the equalizer
  clear_update(started);
  if line[DELAY_STAGES-1].token != EMPTY & active.valid then
    started.busy := true;
    started.leaf := active.leaf;
    started.in_slot := false;
    started.earlier_run := false;
  endif;
  for s := LOOP_LATENCY-1 to 1 by -1 do
    loop[s] := loop[s-1];
  endfor;
  loop[0] := started;

  -- sample port, grant read on subcarrier 0
  clear_stage(arrival);
  if valid & start then
    arrival.token := FIRST;
    arrival.entry := arriving;
    arrival.from_active := arriving.kind = NORMAL & previous.kind != GUARD
                           & previous.leaf = arriving.leaf;
    arrival.shadow_valid := false;
    previous := arriving;
    if starts_left > 0 then
      starts_left := starts_left - 1;
    endif;
    position := 1 % SUBCARRIERS;
    gaps_left := GAPS_PER_SUBCHANNEL;
  elsif valid then
    if position % PILOT_SPACING = 0 then
      arrival.token := PILOT;
    endif;
    position := (position + 1) % SUBCARRIERS;
  elsif gaps_left > 0 then
    gaps_left := gaps_left - 1;
  endif;

  for s := DELAY_STAGES-1 to 1 by -1 do
    line[s] := line[s-1];
  endfor;
  line[0] := arrival;

  if sweeping & sweep_edges < SWEEP_MIN then
    sweep_edges := sweep_edges + 1;
  endif;
end;

startstate "after reset"
  position := 0;
  gaps_left := GAPS_PER_SUBCHANNEL;
  clear_guard_entry(previous);
  starts_left := START_LIMIT;
  bursts_left := BURST_LIMIT;
  for s: stage_index_t do
    clear_stage(line[s]);
  endfor;
  branch_reset(true);
end;

-- A gap is always allowed when the input bound leaves no valid cycle.
rule "gap"
  gaps_left > 0 | (position = 0 & starts_left > 0 & !start_allowed())
==>
var
  none: entry_t;
begin
  clear_guard_entry(none);
  edge(false, false, none);
end;

rule "next subcarrier"
  position != 0
==>
var
  none: entry_t;
begin
  clear_guard_entry(none);
  edge(true, false, none);
end;

-- Once the run has used its starts, subchannels go on as guard.
rule "guard subchannel starts"
  start_allowed() | (starts_left = 0 & position = 0)
==>
var
  arriving: entry_t;
begin
  clear_guard_entry(arriving);
  edge(true, true, arriving);
end;

ruleset burst: boolean; leaf: leaf_t do
  rule "leaf subchannel starts"
    start_allowed() & (!burst | bursts_left > 0)
  ==>
  var
    arriving: entry_t;
  begin
    arriving.leaf := leaf;
    if burst then
      arriving.kind := BURST;
      bursts_left := bursts_left - 1;
    else
      arriving.kind := NORMAL;
    endif;
    edge(true, true, arriving);
  end;
endruleset;

ruleset whole: boolean do
  rule "reset"
    true
  ==>
  begin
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
    sram[l] := true;
  endfor;
end;

invariant "a load of any leaf would find its newest state"
  !sweeping -> forall l: leaf_t do newest_is_fresh(l) endforall;

invariant "shadow valid within 8 edges of the grant read"
  forall s: stage_index_t do
    s >= SHADOW_DEADLINE & line[s].token = FIRST & !isundefined(line[s].source)
    -> (line[s].source = NONE | line[s].shadow_valid)
  endforall;
