-- Slots of the phase loop against the state SRAM's port, one rule firing per clock edge

const
  SLOTS: 4;
  STARTS_PER_WINDOW: 4;
  WINDOW: 12;
  READ_EDGE: 4;
  BOUNDARY_EDGE: 14;
  LAST_WAIT: 5;

type
  history_index_t: 0..BOUNDARY_EDGE;
  slot_t: 0..SLOTS-1;
  wait_t: 0..LAST_WAIT;

  slot_state_t: record
    busy: boolean;
    wait: wait_t;
  end;

var
  started: array [history_index_t] of boolean;
  active_live: boolean;
  slots: array [slot_t] of slot_state_t;
  write_pending: boolean;

function starts_in_window(now: boolean): 0..WINDOW;
var
  count: 0..WINDOW;
begin
  count := 0;
  if now then
    count := 1;
  endif;
  for k := 0 to WINDOW-2 do
    if started[k] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure clear_slot(j: slot_t);
begin
  slots[j].busy := false;
  undefine slots[j].wait;
end;

-- started[k] holds whether a subchannel started k + 1 edges ago
procedure edge(start: boolean; last_pilot_wait: wait_t);
var
  reading: boolean;
  boundary: boolean;
  register_free: boolean;
  oldest: slot_t;
  offering: boolean;
  free_found: boolean;
  first_free: slot_t;
begin
  reading := started[READ_EDGE-1];
  boundary := started[BOUNDARY_EDGE-1];

  -- write in an edge without a read
  register_free := !write_pending;
  if write_pending & !reading then
    write_pending := false;
    register_free := true;
  endif;

  -- oldest busy slot, offered once its updates have landed and never at a break
  offering := false;
  for j: slot_t do
    if slots[j].busy then
      offering := true;
      oldest := j;
    endif;
  endfor;
  if offering & slots[oldest].wait = 0 & !boundary & register_free then
    write_pending := true;
    clear_slot(oldest);
  endif;

  for j: slot_t do
    if slots[j].busy & slots[j].wait > 0 then
      slots[j].wait := slots[j].wait - 1;
    endif;
  endfor;

  -- every boundary loads a leaf that no slot holds, and the state before it leaves
  if boundary then
    if active_live then
      free_found := false;
      for j := SLOTS-1 to 0 by -1 do
        if !slots[j].busy then
          free_found := true;
          first_free := j;
        endif;
      endfor;
      assert free_found "state dropped from the slots";
      if first_free > 0 then
        for j := first_free to 1 by -1 do
          slots[j] := slots[j-1];
        endfor;
      endif;
      slots[0].busy := true;
      slots[0].wait := last_pilot_wait;
    endif;
    active_live := true;
  endif;

  for k := BOUNDARY_EDGE to 1 by -1 do
    started[k] := started[k-1];
  endfor;
  started[0] := start;
end;

startstate "after reset"
  for k: history_index_t do
    started[k] := false;
  endfor;
  active_live := false;
  for j: slot_t do
    clear_slot(j);
  endfor;
  write_pending := false;
end;

-- The state that leaves had its last pilot d = 1 to 6 or more edges before
-- the boundary. Its last update lands 6 edges after that pilot, and the
-- slot can be offered from the edge after, so it waits 6 - d edges.
ruleset start: boolean; last_pilot_wait: 0..LAST_WAIT do
  rule "edge"
    !start | starts_in_window(true) <= STARTS_PER_WINDOW
  ==>
  begin
    edge(start, last_pilot_wait);
  end;
endruleset;
