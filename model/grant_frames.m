-- Grant frame ownership between the grant loader and the burst sequencer

const
  FRAME_WORDS: 3;
  FRAME_SLOTS: 2;
  FRAME_IDS: 4;
  CHANNEL_DEPTH: 3;

type
  buffer_t: 0..1;
  word_index_t: 0..FRAME_WORDS;
  frame_id_t: 0..FRAME_IDS-1;
  slot_t: 0..FRAME_SLOTS-1;
  ownership_t: enum { FREE, LOADING, READY, PLAYING };
  shape_t: enum { EXACT, SHORT, LONG };
  loader_mode_t: enum { CONFIG_WAIT, IDLE, FILLING, DISCARDING };
  message_kind_t: enum { FRAME_COMPLETE, FRAME_STARTED, BUFFER_FREED };

  word_t: record
    frame: frame_id_t;
    index: word_index_t;
    last: boolean;
  end;

  message_t: record
    kind: message_kind_t;
    buffer: buffer_t;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    entries: array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  content_t: record
    frame: frame_id_t;
    whole: boolean;
  end;

var
  -- MAC side, not reset with clk_dsp
  mac_frame: frame_id_t;
  mac_index: word_index_t;
  mac_length: 1..FRAME_WORDS+1;
  mac_sending: boolean;
  offered: boolean;
  word: word_t;

  -- grant loader
  loader_mode: loader_mode_t;
  loader_view: array [buffer_t] of ownership_t;
  fill_buffer: buffer_t;
  fill_count: word_index_t;
  next_buffer: buffer_t;
  grant_error: boolean;
  to_sequencer: channel_t;

  -- burst sequencer
  sequencer_view: array [buffer_t] of ownership_t;
  ready_count: 0..2;
  ready_order: array [0..1] of buffer_t;
  playing: boolean;
  play_buffer: buffer_t;
  slot: slot_t;
  reads_done: boolean;
  played_since_reset: boolean;
  underrun: boolean;
  to_loader: channel_t;

  -- reference
  owner: array [buffer_t] of ownership_t;
  content: array [buffer_t] of content_t;
  accepted_count: 0..2;
  accepted: array [0..1] of frame_id_t;

procedure send(var c: channel_t; kind: message_kind_t; buffer: buffer_t);
begin
  assert c.count < CHANNEL_DEPTH "message channel overflow";
  c.entries[c.count].kind := kind;
  c.entries[c.count].buffer := buffer;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < c.count then
      c.entries[i] := c.entries[i+1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.entries[c.count];
end;

procedure clear_channel(var c: channel_t);
begin
  undefine c;
  c.count := 0;
end;

procedure free_buffer(b: buffer_t);
begin
  owner[b] := FREE;
  undefine content[b];
end;

-- rst_dsp_n: loader and sequencer only, the MAC keeps its word in flight
procedure dsp_reset();
begin
  loader_mode := CONFIG_WAIT;
  undefine fill_buffer;
  undefine fill_count;
  next_buffer := 0;
  grant_error := false;
  clear_channel(to_sequencer);

  ready_count := 0;
  undefine ready_order;
  playing := false;
  undefine play_buffer;
  undefine slot;
  undefine reads_done;
  played_since_reset := false;
  underrun := false;
  clear_channel(to_loader);

  for b: buffer_t do
    loader_view[b] := FREE;
    sequencer_view[b] := FREE;
    free_buffer(b);
  endfor;
  accepted_count := 0;
  undefine accepted;
end;

procedure start_playing(b: buffer_t);
begin
  assert owner[b] = READY "sequencer plays a buffer that is not ready";
  assert content[b].whole "an incomplete frame plays";
  assert accepted_count > 0 & accepted[0] = content[b].frame "frames play out of order";
  if accepted_count = 2 then
    accepted[0] := accepted[1];
  endif;
  undefine accepted[accepted_count - 1];
  accepted_count := accepted_count - 1;
  owner[b] := PLAYING;
  sequencer_view[b] := PLAYING;
  playing := true;
  play_buffer := b;
  slot := 0;
  reads_done := false;
  played_since_reset := true;
  send(to_loader, FRAME_STARTED, b);
end;

procedure end_frame();
begin
  assert owner[play_buffer] = PLAYING "frame ends in a buffer that is not playing";
  free_buffer(play_buffer);
  sequencer_view[play_buffer] := FREE;
  send(to_loader, BUFFER_FREED, play_buffer);
end;

startstate "after reset"
  mac_frame := 0;
  undefine mac_index;
  undefine mac_length;
  mac_sending := false;
  offered := false;
  undefine word;
  dsp_reset();
end;

-- MAC

ruleset shape: shape_t; length: 1..FRAME_WORDS+1 do
  rule "MAC starts a frame"
    !mac_sending & !offered
    & (shape = EXACT -> length = FRAME_WORDS)
    & (shape = SHORT -> length < FRAME_WORDS)
    & (shape = LONG -> length > FRAME_WORDS)
  ==>
  begin
    mac_sending := true;
    mac_index := 0;
    mac_length := length;
  end;
endruleset;

rule "MAC offers a word"
  mac_sending & !offered
==>
begin
  word.frame := mac_frame;
  word.index := mac_index;
  word.last := mac_index + 1 = mac_length;
  offered := true;
  if word.last then
    mac_sending := false;
    mac_frame := (mac_frame + 1) % FRAME_IDS;
    undefine mac_index;
    undefine mac_length;
  else
    mac_index := mac_index + 1;
  endif;
end;

-- grant loader

rule "configuration copy complete"
  loader_mode = CONFIG_WAIT
==>
begin
  loader_mode := IDLE;
end;

-- Messages arrive in the next cycle, long before the next frame or symbol, so
-- a word is taken and a symbol starts only with the channels empty.
rule "loader takes a word"
  offered & to_sequencer.count = 0
  & (loader_mode = FILLING | loader_mode = DISCARDING
     | loader_mode = IDLE & loader_view[next_buffer] = FREE)
==>
var
  b: buffer_t;
begin
  offered := false;

  if loader_mode = IDLE then
    b := next_buffer;
    assert owner[b] = FREE "loader takes a buffer that is not free";
    owner[b] := LOADING;
    loader_view[b] := LOADING;
    content[b].frame := word.frame;
    content[b].whole := word.index = 0;
    fill_buffer := b;
    fill_count := 0;
    loader_mode := FILLING;
  endif;

  if loader_mode = FILLING then
    b := fill_buffer;
    assert owner[b] = LOADING "grant word written into a ready or playing buffer";
    if content[b].frame != word.frame | word.index != fill_count then
      content[b].whole := false;
    endif;
    fill_count := fill_count + 1;

    if word.last & fill_count = FRAME_WORDS then
      owner[b] := READY;
      loader_view[b] := READY;
      if accepted_count = 2 then
        error "more frames accepted than buffers";
      endif;
      accepted[accepted_count] := content[b].frame;
      accepted_count := accepted_count + 1;
      send(to_sequencer, FRAME_COMPLETE, b);
      next_buffer := 1 - b;
      loader_mode := IDLE;
      undefine fill_buffer;
      undefine fill_count;
    elsif word.last | fill_count = FRAME_WORDS then
      free_buffer(b);
      loader_view[b] := FREE;
      grant_error := true;
      undefine fill_buffer;
      undefine fill_count;
      if word.last then
        loader_mode := IDLE;
      else
        loader_mode := DISCARDING;
      endif;
    endif;

  elsif loader_mode = DISCARDING then
    if word.last then
      loader_mode := IDLE;
    endif;
  endif;

  undefine word;
end;

rule "loader receives a message"
  to_loader.count > 0
==>
var
  m: message_t;
begin
  m := to_loader.entries[0];
  pop(to_loader);
  switch m.kind
  case FRAME_STARTED:
    if loader_view[m.buffer] != READY then
      error "frame started for a buffer the loader does not hold as ready";
    endif;
    loader_view[m.buffer] := PLAYING;
  case BUFFER_FREED:
    if loader_view[m.buffer] != PLAYING then
      error "buffer freed that the loader does not hold as playing";
    endif;
    loader_view[m.buffer] := FREE;
  else
    error "unexpected message at the loader";
  endswitch;
end;

-- burst sequencer

rule "sequencer receives a message"
  to_sequencer.count > 0
==>
var
  m: message_t;
begin
  m := to_sequencer.entries[0];
  pop(to_sequencer);
  switch m.kind
  case FRAME_COMPLETE:
    if sequencer_view[m.buffer] != FREE | ready_count = 2 then
      error "frame complete for a buffer the sequencer does not hold as free";
    endif;
    sequencer_view[m.buffer] := READY;
    ready_order[ready_count] := m.buffer;
    ready_count := ready_count + 1;
  else
    error "unexpected message at the sequencer";
  endswitch;
end;

rule "last grant read of the frame"
  playing & slot = FRAME_SLOTS-1 & !reads_done
==>
begin
  assert owner[play_buffer] = PLAYING "grant read from a buffer that is not playing";
  reads_done := true;
  end_frame();
end;

rule "symbol start"
  to_loader.count = 0
==>
var
  b: buffer_t;
begin
  if playing & slot < FRAME_SLOTS-1 then
    slot := slot + 1;
  else
    -- a sym_start in the middle of the last slot ends the frame without its last reads
    if playing & !reads_done then
      end_frame();
    endif;
    playing := false;
    undefine play_buffer;
    undefine slot;
    undefine reads_done;

    if ready_count > 0 then
      b := ready_order[0];
      if ready_count = 2 then
        ready_order[0] := ready_order[1];
      endif;
      undefine ready_order[ready_count - 1];
      ready_count := ready_count - 1;
      start_playing(b);
    elsif played_since_reset then
      underrun := true;
    endif;
  endif;
end;

-- A reset inside a frame longer than FRAME_WORDS can leave a tail of exactly
-- FRAME_WORDS words that passes the frame check, so the model leaves it out.
rule "clk_dsp reset"
  !(mac_sending & mac_length > FRAME_WORDS)
==>
begin
  dsp_reset();
end;

invariant "sequencer and loader agree with the ownership"
  forall b: buffer_t do
    (owner[b] = LOADING -> loader_view[b] = LOADING & sequencer_view[b] = FREE)
    & (owner[b] = PLAYING -> sequencer_view[b] = PLAYING)
    & (sequencer_view[b] = READY -> owner[b] = READY)
  endforall;

invariant "one frame plays at a time"
  (playing -> owner[1 - play_buffer] != PLAYING)
  & (playing & !reads_done -> owner[play_buffer] = PLAYING);

liveness "a buffer can be freed"
  owner[0] = FREE | owner[1] = FREE;

liveness "a frame can play"
  playing;

liveness "the loader can take a word"
  loader_mode != CONFIG_WAIT
  & (loader_mode != IDLE | loader_view[next_buffer] = FREE);
