-- Return link crossings

const
  TRANSMIT: 0;
  RECEIVE: 1;
  ROLE: TRANSMIT;

  RESETS: 2;
  HOLD_EDGES: 5;
  FRAME_EDGES: 28;
  MESSAGES: 3;
  EVENTS: true;
  SAFETY: true;

  ONCE_GUARD: true;
  EVENT_GUARD: true;

type
  which_t: enum { CORE, FAR };
  id_t: 0..MESSAGES-1;
  -- The value MESSAGES is the reset value of the held word, which no producer offers
  word_t: 0..MESSAGES;

  -- fmx_mailbox, the half on src_clk
  source_t: record
    request: boolean;
    held: word_t;
    up_first: boolean;
    up: boolean;
    ack_first: boolean;
    ack: boolean;
  end;

  -- fmx_mailbox, the half on dst_clk
  destination_t: record
    up_first: boolean;
    up: boolean;
    request_first: boolean;
    request: boolean;
    acknowledge: boolean;
    valid: boolean;
    data: word_t;
  end;

  -- fmx_event_cross of fmx_ret_rx, from the return side to the core
  event_source_t: record
    request: boolean;
    ack_first: boolean;
    ack: boolean;
  end;

  event_destination_t: record
    request_first: boolean;
    request: boolean;
    acknowledge: boolean;
    pulse: boolean;
  end;

var
  reset: array [which_t] of boolean;
  source: source_t;
  destination: destination_t;
  event_source: event_source_t;
  event_destination: event_destination_t;

  -- Environment
  resets_left: 0..RESETS;
  quiet: boolean;
  far_ticked: boolean;
  far_reset_edges: 0..HOLD_EDGES;
  since_frame: 0..FRAME_EDGES-1;

  -- Observers of the messages
  next_id: id_t;
  current: word_t;
  current_after_quiet: boolean;
  pending: boolean;
  delivered: array [id_t] of 0..2;
  repeatable: array [id_t] of boolean;
  last_delivered: word_t;
  fresh_delivery: boolean;

  -- Observers of the events
  event_after_quiet: boolean;
  event_pending: boolean;
  event_counted: boolean;
  fresh_count: boolean;

-- In transmit fmx_ret_rx offers frames on the return clock and the core takes them. In receive fmx_ret_tx offers on
-- the core clock and the return framer takes them.
function source_side(): which_t;
begin
  if ROLE = TRANSMIT then
    return FAR;
  endif;
  return CORE;
end;

function destination_side(): which_t;
begin
  if ROLE = TRANSMIT then
    return CORE;
  endif;
  return FAR;
end;

function events(): boolean;
begin
  return EVENTS & ROLE = TRANSMIT;
end;

procedure clear_source(var s: source_t);
begin
  s.request := false;
  s.held := MESSAGES;
  s.up_first := false;
  s.up := false;
  s.ack_first := false;
  s.ack := false;
end;

procedure clear_destination(var d: destination_t);
begin
  d.up_first := false;
  d.up := false;
  d.request_first := false;
  d.request := false;
  d.acknowledge := false;
  d.valid := false;
  d.data := MESSAGES;
end;

procedure clear_view(var d: destination_t);
begin
  d.up_first := false;
  d.up := false;
  d.request_first := false;
  d.request := false;
end;

procedure clear_event_source(var s: event_source_t);
begin
  s.request := false;
  s.ack_first := false;
  s.ack := false;
end;

procedure clear_event_destination(var d: event_destination_t);
begin
  d.request_first := false;
  d.request := false;
  d.acknowledge := false;
  d.pulse := false;
end;

-- Judge a word that the consumer takes. A second delivery is allowed once for the message that crossed last before
-- a reset of the destination.
procedure deliver(w: word_t);
begin
  if w = MESSAGES then
    -- fmx_ret_rx passes a word on only with its bit 23 set, which the reset word lacks. The framer of fmx_ret_tx
    -- sends whatever it takes.
    if SAFETY & ROLE = RECEIVE then
      error "the destination delivers a word that was never offered";
    endif;
  elsif delivered[w] = 2 then
    if SAFETY then
      error "a message is delivered a third time";
    endif;
  elsif delivered[w] = 1 then
    if SAFETY & !repeatable[w] then
      error "a message is delivered again without a reset of its destination since it crossed last";
    endif;
    delivered[w] := 2;
    repeatable[w] := false;
  else
    delivered[w] := 1;
    for i: id_t do
      repeatable[i] := false;
    endfor;
    last_delivered := w;
    if w = current then
      pending := false;
      if current_after_quiet then
        fresh_delivery := true;
      endif;
    endif;
  endif;
end;

-- Take a new message into the source. The message before it must have been delivered or discarded by a reset.
procedure offer();
begin
  if SAFETY & pending then
    error "a message is lost";
  endif;
  current := next_id;
  next_id := (next_id + 1) % MESSAGES;
  delivered[current] := 0;
  repeatable[current] := false;
  current_after_quiet := quiet;
  pending := true;
end;

procedure count_event();
begin
  if SAFETY & event_counted then
    error "an event is counted twice";
  endif;
  event_counted := true;
  event_pending := false;
  if event_after_quiet then
    fresh_count := true;
  endif;
end;

procedure take_event();
begin
  if SAFETY & event_pending then
    error "an event is lost";
  endif;
  event_counted := false;
  event_pending := true;
  event_after_quiet := quiet;
end;

-- One edge of the source half
procedure source_edge(valid: boolean);
var next: source_t;
begin
  next := source;
  next.up_first := !reset[destination_side()];
  next.up := source.up_first;
  next.ack_first := destination.acknowledge;
  next.ack := source.ack_first;

  if source.request then
    if source.ack then
      next.request := false;
    endif;
  elsif valid & source.up & !source.ack then
    offer();
    next.request := true;
    next.held := current;
  endif;
  source := next;
end;

-- One edge of the destination half. The consumer takes the word that the mailbox registered on the edge before.
procedure destination_edge(ready: boolean);
var next: destination_t;
begin
  next := destination;
  next.up_first := !reset[source_side()];
  next.up := destination.up_first;
  next.request_first := source.request;
  next.request := destination.request_first;

  if destination.valid then
    deliver(destination.data);
  endif;
  next.valid := false;
  if !destination.request then
    next.acknowledge := false;
  elsif (!destination.acknowledge | !ONCE_GUARD) & destination.up & ready then
    next.acknowledge := true;
    next.valid := true;
    next.data := source.held;
  endif;
  destination := next;
end;

procedure event_source_edge(raise: boolean);
var next: event_source_t;
begin
  next := event_source;
  next.ack_first := event_destination.acknowledge;
  next.ack := event_source.ack_first;
  if event_source.ack then
    next.request := false;
  elsif raise then
    if !event_source.request then
      take_event();
    endif;
    next.request := true;
  endif;
  event_source := next;
end;

-- The counter of CNT_RET_CRC sits on the core reset, not on the core datapath reset, so it counts the pulse that the
-- crossing registered on the edge before
procedure event_destination_edge();
var next: event_destination_t;
begin
  next := event_destination;
  if event_destination.pulse then
    count_event();
  endif;
  next.request_first := event_source.request;
  next.request := event_destination.request_first;
  next.acknowledge := event_destination.request;
  next.pulse := event_destination.request & (!event_destination.acknowledge | !EVENT_GUARD);
  event_destination := next;
end;

-- Both domains start in reset, as they do while CTRL.run is 0
startstate
begin
  reset[CORE] := true;
  reset[FAR] := true;
  clear_source(source);
  clear_destination(destination);
  clear_event_source(event_source);
  clear_event_destination(event_destination);

  resets_left := RESETS;
  quiet := false;
  far_ticked := false;
  far_reset_edges := HOLD_EDGES;
  since_frame := FRAME_EDGES-1;

  next_id := 0;
  current := MESSAGES;
  current_after_quiet := false;
  pending := false;
  for i: id_t do
    delivered[i] := 0;
    repeatable[i] := false;
  endfor;
  last_delivered := MESSAGES;
  fresh_delivery := false;

  event_after_quiet := false;
  event_pending := false;
  event_counted := false;
  fresh_count := false;
end;

-- Core clock

-- The core clock never stops and is the fastest, so the return clock takes at most one edge between two core edges.
-- In receive the core offers on every edge (src_valid is the role bit), and in transmit it takes every word.
rule "core clock"
begin
  fresh_delivery := false;
  fresh_count := false;
  far_ticked := false;
  if reset[FAR] & far_reset_edges < HOLD_EDGES then
    far_reset_edges := far_reset_edges + 1;
  endif;
  if events() then
    event_destination_edge();
  endif;
  if !reset[CORE] then
    if ROLE = TRANSMIT then
      destination_edge(true);
    else
      source_edge(true);
    endif;
  endif;
end;

-- Return clock

-- In transmit a frame is due at most every FRAME_EDGES edges, and the receiver either offers it (frame) or counts it
-- dropped (raise). In receive the framer is ready for a word on an edge with frame set (box_new low). An edge in
-- reset with frame set ends the reset.
ruleset frame: boolean; raise: boolean do
rule "return clock"
  !far_ticked
  & (frame & reset[FAR] -> far_reset_edges = HOLD_EDGES)
  & (frame & !reset[FAR] & ROLE = TRANSMIT -> since_frame = FRAME_EDGES-1)
  & (raise -> events() & !reset[FAR] & !frame & since_frame = FRAME_EDGES-1)
==>
var source_before: source_t;
var destination_before: destination_t;
var event_before: event_source_t;
var since_before: 0..FRAME_EDGES-1;
begin
  fresh_delivery := false;
  fresh_count := false;
  if reset[FAR] then
    if frame then
      reset[FAR] := false;
      far_ticked := true;
    endif;
  else
    source_before := source;
    destination_before := destination;
    event_before := event_source;
    since_before := since_frame;
    if ROLE = TRANSMIT then
      source_edge(frame);
      if events() then
        event_source_edge(raise);
      endif;
      if frame | raise then
        since_frame := 0;
      elsif since_frame < FRAME_EDGES-1 then
        since_frame := since_frame + 1;
      endif;
    else
      destination_edge(frame);
    endif;

    -- An edge that changes nothing is no edge, so only a change counts against the clock ratio
    far_ticked := source != source_before | destination != destination_before | event_source != event_before
                  | since_frame != since_before;
  endif;
end;
endruleset;

-- Resets

rule "core datapath reset"
  !quiet & resets_left > 0 & !reset[CORE]
==>
begin
  resets_left := resets_left - 1;
  reset[CORE] := true;
  if ROLE = TRANSMIT then
    if destination.valid & destination.data = current then
      pending := false;
    endif;
    clear_destination(destination);
    if last_delivered != MESSAGES then
      repeatable[last_delivered] := true;
    endif;
  else
    clear_source(source);
    clear_view(destination);
    pending := false;
  endif;
end;

rule "core datapath reset ends"
  reset[CORE]
==>
begin
  reset[CORE] := false;
end;

-- The return reset comes from a register write, so it is held for many core edges. The model holds it for five, the
-- longest chain of core registers that a return signal passes.
rule "return reset"
  !quiet & resets_left > 0 & !reset[FAR]
==>
begin
  resets_left := resets_left - 1;
  reset[FAR] := true;
  far_reset_edges := 0;
  if ROLE = TRANSMIT then
    clear_source(source);
    clear_view(destination);
    pending := false;
    clear_event_source(event_source);
    event_pending := false;
  else
    if destination.valid & destination.data = current then
      pending := false;
    endif;
    clear_destination(destination);
    if last_delivered != MESSAGES then
      repeatable[last_delivered] := true;
    endif;
  endif;
end;

rule "no more resets"
  !quiet & !reset[CORE] & !reset[FAR]
==>
begin
  quiet := true;
end;

-- Properties

-- A fresh delivery or count is one of a message or event taken after the resets, on the edge that delivers it, so
-- the handshakes must go on for ever
liveness "messages go on after the resets"
  quiet & fresh_delivery;

liveness "events go on after the resets"
  !events() | (quiet & fresh_count);
