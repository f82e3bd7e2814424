-- Interleaver session handshake

const
  RELEASE_2_0: 0;
  HANDSHAKE_FIX: 1;
  RELEASE_3_0: 2;
  RULES: RELEASE_3_0;

  LOCKED_FROM_NEXT_STATE: true;

  RECEIVE: 0;
  TRANSMIT: 1;
  ROLE: RECEIVE;

  BLOCKS: 2;
  RESETS: 2;
  ARM_LAST: 7;
  PIPE_CYCLES: 4;
  HOLD_EDGES: 5;

type
  which_t: enum { CORE, WIDE };
  state_t: enum { WAIT, IDLE, RUN, DRAIN };
  search_t: enum { SEARCH, HOLD, LOCKED };
  count_t: 0..2*BLOCKS-1;
  block_t: 0..BLOCKS-1;

  side_t: record
    reset: boolean;
    state: state_t;
    run: boolean;
    saw_ack: boolean;
    arm: 0..ARM_LAST;
    up_first: boolean;
    up: boolean;
    run_first: boolean;
    far_run: boolean;
    answer: boolean;
    answer_first: boolean;
    far_answer: boolean;
    count: count_t;
    pointer: count_t;
    pointer_first: count_t;
    pointer_second: count_t;
    decoded: count_t;
    far_count: count_t;
  end;

  -- Core registers of the receive path: read pipeline, restart pulse, lock confirmation and status
  receive_t: record
    pipe: 0..PIPE_CYCLES;
    restart: boolean;
    confirm: boolean;
    status_first: boolean;
    status: boolean;
    since_release: 0..2;
    status_valid: boolean;
  end;

  -- Wide registers of the marker search
  line_t: record
    search: search_t;
    up_first: boolean;
    up: boolean;
    confirm_first: boolean;
    confirm_sync: boolean;
    confirm_armed: boolean;
    overrun: boolean;
    left: boolean;
    locked: boolean;
  end;

  -- Whether a value in the status path was made in a session that began after the last core datapath reset
  current_t: record
    confirm: boolean;
    confirm_first: boolean;
    confirm_sync: boolean;
    lock: boolean;
    locked: boolean;
    status_first: boolean;
    status: boolean;
  end;

var
  side: array [which_t] of side_t;
  core: receive_t;
  line: line_t;

  -- Environment
  resets_left: 0..RESETS;
  quiet: boolean;
  wide_ticked: boolean;
  wide_reset_edges: 0..HOLD_EDGES;

  -- Observers
  written: array [block_t] of boolean;
  joined: boolean;
  reader_used: boolean;
  current: current_t;

function writer(): which_t;
begin
  if ROLE = RECEIVE then
    return WIDE;
  endif;
  return CORE;
end;

function reader(): which_t;
begin
  if ROLE = RECEIVE then
    return CORE;
  endif;
  return WIDE;
end;

function other(s: which_t): which_t;
begin
  if s = CORE then
    return WIDE;
  endif;
  return CORE;
end;

function line_run(): boolean;
begin
  return ROLE = RECEIVE & (line.search = HOLD | line.search = LOCKED);
end;

function writable(h: side_t): boolean;
begin
  return (h.count + 2*BLOCKS - h.far_count) % (2*BLOCKS) < BLOCKS & (ROLE = RECEIVE | h.saw_ack);
end;

function readable(h: side_t): boolean;
begin
  return h.far_count != h.count;
end;

function status_shown(): boolean;
begin
  return core.status & (RULES != RELEASE_3_0 | core.status_valid);
end;

-- A far view of 0 means the far side is held in WAIT with its count cleared, so a reader may leave WAIT on it, but
-- only from its third edge in WAIT, when the view is no longer the reset value of its own synchronizer
function far_clear(h: side_t; is_writer: boolean): boolean;
begin
  if h.up then
    return h.far_answer & !h.far_run;
  endif;
  return !is_writer & h.arm >= 2;
end;

procedure clear_side(var h: side_t);
begin
  h.state := WAIT;
  h.run := false;
  h.saw_ack := false;
  h.arm := 0;
  h.up_first := false;
  h.up := false;
  h.run_first := false;
  h.far_run := false;
  h.answer := false;
  h.answer_first := false;
  h.far_answer := false;
  h.count := 0;
  h.pointer := 0;
  h.pointer_first := 0;
  h.pointer_second := 0;
  h.decoded := 0;
  h.far_count := 0;
end;

procedure clear_receive(var r: receive_t);
begin
  r.pipe := 0;
  r.restart := false;
  r.confirm := false;
  r.status_first := false;
  r.status := false;
  r.since_release := 0;
  r.status_valid := false;
end;

procedure clear_line(var l: line_t);
begin
  l.search := SEARCH;
  l.up_first := false;
  l.up := false;
  l.confirm_first := false;
  l.confirm_sync := false;
  l.confirm_armed := false;
  l.overrun := false;
  l.left := false;
  l.locked := false;
end;

procedure forget_blocks();
begin
  for b: block_t do
    written[b] := false;
  endfor;
end;

procedure reader_resets();
begin
  forget_blocks();
  joined := false;
  reader_used := false;
end;

-- Clear a reader. A reader that is unused since its last reset or clear changes nothing in the buffer, so it stays in
-- the session that it may already have joined.
procedure reader_clears();
begin
  if reader_used then
    reader_resets();
  endif;
end;

-- One clock edge of one side, with the core's and the wide side's own registers left to their rules
procedure edge(s: which_t; access: boolean; marker: boolean; var next: side_t; var overran: boolean;
               var leaving: boolean; var read_done: boolean);
var h: side_t;
var far: side_t;
var is_writer: boolean;
begin
  h := side[s];
  far := side[other(s)];
  next := h;
  is_writer := s = writer();
  overran := false;
  leaving := false;
  read_done := false;

  -- Sample the far side's reset net, run flag and published count
  next.up_first := !far.reset;
  next.up := h.up_first;
  next.run_first := far.run;
  next.far_run := h.run_first;
  if RULES = RELEASE_3_0 then
    next.answer_first := far.answer;
    next.far_answer := h.answer_first;
  endif;
  next.pointer_first := far.pointer;
  next.pointer_second := h.pointer_first;
  next.decoded := h.pointer_second;
  next.far_count := h.state = RUN ? h.decoded : 0;
  next.pointer := h.count;

  -- Follow the session sequence
  switch h.state
  case WAIT:
    if RULES = RELEASE_3_0 then
      if far_clear(h, is_writer) & (is_writer -> h.arm = ARM_LAST) & (s = CORE & !is_writer -> core.pipe = 0) then
        next.state := IDLE;
      endif;
    elsif is_writer then
      if h.up & !h.far_run & h.arm = ARM_LAST then
        next.state := IDLE;
      endif;
    elsif !h.far_run & (RULES = RELEASE_2_0 | h.up) & (s = WIDE | core.pipe = 0) then
      next.state := IDLE;
    endif;

  case IDLE:
    if is_writer then
      if !h.up | h.far_run then
        next.state := WAIT;
      elsif h.arm = ARM_LAST & (s = CORE | (line_run() & marker)) then
        next.state := RUN;
      endif;
    elsif h.up & h.far_run then
      next.state := RUN;
    endif;

  case RUN:
    if is_writer then
      leaving := !h.up | (h.saw_ack & !h.far_run);
      if access & (s = CORE | line_run()) then
        if writable(h) then
          if joined & written[h.count % BLOCKS] then
            error "the writer overwrites a block that was not read";
          endif;
          written[h.count % BLOCKS] := true;
          next.count := (h.count + 1) % (2*BLOCKS);
        else
          overran := s = WIDE & (RULES != RELEASE_3_0 | !leaving);
        endif;
      endif;
      if leaving | overran | (s = WIDE & !line_run()) then
        next.state := WAIT;
      endif;
    else
      if access & readable(h) then
        if !joined then
          error "the reader reads in a session that it did not join at its start";
        endif;
        if !written[h.count % BLOCKS] then
          error "the reader reads a block that its session has not written";
        endif;
        written[h.count % BLOCKS] := false;
        reader_used := true;
        read_done := true;
        next.count := (h.count + 1) % (2*BLOCKS);
      endif;
      if !h.up | !h.far_run then
        next.state := DRAIN;
      endif;
    endif;

  case DRAIN:
    next.state := WAIT;
  endswitch;

  -- Clear the count while idle, and start a session that the reader joins if it is unused. A reader clears on entry
  -- to IDLE, because it can leave IDLE only on an edge that clears its count.
  if h.state = IDLE then
    next.count := 0;
  endif;
  if !is_writer & h.state != IDLE & next.state = IDLE then
    reader_clears();
  endif;
  if is_writer & h.state = IDLE & next.state = RUN then
    forget_blocks();
    joined := !reader_used;
  endif;

  -- Answer once the far reset is seen, a reader only while idle with its published count cleared. The published
  -- pointer is the index within a block and the far tracker counts the blocks, so a whole count of 0 stands for an
  -- index of 0.
  next.run := next.state = RUN | next.state = DRAIN;
  next.answer := RULES = RELEASE_3_0 & h.up & (is_writer | (h.state = IDLE & h.count = 0));
  next.saw_ack := h.state = RUN & (h.saw_ack | h.far_run);

  -- Count edges in WAIT and IDLE, a reader's only up to 2 and only in 3.0
  if next.state != h.state | next.state = RUN | next.state = DRAIN then
    next.arm := 0;
  elsif !is_writer & (RULES != RELEASE_3_0 | h.state != WAIT | h.arm = 2) then
    next.arm := h.arm;
  elsif h.arm < ARM_LAST then
    next.arm := h.arm + 1;
  endif;
end;

-- Both domains start in reset, as they do while CTRL.run is 0
startstate
begin
  for s: which_t do
    clear_side(side[s]);
    side[s].reset := true;
  endfor;
  clear_receive(core);
  clear_line(line);

  resets_left := RESETS;
  quiet := false;
  wide_ticked := false;
  wide_reset_edges := HOLD_EDGES;

  forget_blocks();
  joined := false;
  reader_used := false;
  clear current;
end;

-- Core clock

-- The core clock never stops and is the fastest, so the wide side takes at most one edge between two core edges.
-- An access is a whole block, and a good read is one that completes the superframe the demultiplexer checks.
ruleset access: boolean; good: boolean do
rule "core clock"
  (access -> (!side[CORE].reset & side[CORE].state = RUN))
  & (good -> (access & ROLE = RECEIVE))
  & (quiet & access & writer() = CORE -> writable(side[CORE]))
==>
var next: side_t;
var overran: boolean;
var leaving: boolean;
var read_done: boolean;
begin
  wide_ticked := false;
  if side[WIDE].reset & wide_reset_edges < HOLD_EDGES then
    wide_reset_edges := wide_reset_edges + 1;
  endif;
  if !side[CORE].reset then
    edge(CORE, access, false, next, overran, leaving, read_done);

    if ROLE = RECEIVE then
      -- Follow the read pipeline and the demultiplexer's lock check
      if read_done then
        core.pipe := PIPE_CYCLES;
      elsif core.pipe > 0 then
        core.pipe := core.pipe - 1;
      endif;
      if core.restart then
        core.confirm := false;
        current.confirm := false;
      elsif read_done & good & !core.confirm then
        core.confirm := true;
        current.confirm := joined;
      endif;
      core.restart := side[CORE].state = WAIT & next.state = IDLE;

      -- Synchronize the status, and with the full fix qualify it by a low sample after the reset
      if core.since_release = 2 & !core.status then
        core.status_valid := true;
      endif;
      if core.since_release < 2 then
        core.since_release := core.since_release + 1;
      endif;
      core.status := core.status_first;
      current.status := current.status_first;
      core.status_first := line.locked;
      current.status_first := current.locked;
    endif;

    side[CORE] := next;
  endif;
end;
endruleset;

-- Wide clock

-- A marker edge is at the far end's marker position. In SEARCH it completes the search. A lost edge in HOLD or
-- LOCKED is the fourth missed marker in a row. An access in reset is the edge that releases it.
ruleset access: boolean; marker: boolean; lost: boolean do
rule "wide clock"
  !wide_ticked
  & (access -> ((side[WIDE].reset & wide_reset_edges = HOLD_EDGES) | (!side[WIDE].reset & side[WIDE].state = RUN)))
  & (marker -> (!side[WIDE].reset & ROLE = RECEIVE & (line.search = SEARCH | side[WIDE].state = IDLE)))
  & (lost -> (!quiet & !side[WIDE].reset & ROLE = RECEIVE & (line.search = HOLD | line.search = LOCKED)))
  & (quiet & access & writer() = WIDE & !side[WIDE].reset -> writable(side[WIDE]))
==>
var next: side_t;
var overran: boolean;
var leaving: boolean;
var read_done: boolean;
var search: search_t;
var lock: boolean;
var core_left: boolean;
var line_before: line_t;
begin
  if side[WIDE].reset then
    if access then
      side[WIDE].reset := false;
      wide_ticked := true;
    endif;
  else
    line_before := line;
    edge(WIDE, access, marker, next, overran, leaving, read_done);

    if ROLE = RECEIVE then
      -- Move the marker search on
      search := line.search;
      lock := current.lock;
      core_left := RULES = RELEASE_3_0 & (!line.up | line.left);
      switch line.search
      case SEARCH:
        if marker then
          search := HOLD;
        endif;
      case HOLD:
        if line.overrun | lost then
          search := SEARCH;
        elsif line.confirm_armed & line.confirm_sync & !core_left then
          search := LOCKED;
          lock := current.confirm_sync;
        endif;
      case LOCKED:
        if core_left then
          search := HOLD;
        elsif line.overrun | lost then
          search := SEARCH;
        elsif !line.up then
          search := HOLD;
        endif;
      endswitch;
      lock := search = LOCKED & lock;

      -- Report the lock, with the change from the next state so that it never lags LOCKED
      line.confirm_armed := line.search = HOLD & !core_left & (line.confirm_armed | !line.confirm_sync);
      if RULES = RELEASE_3_0 & LOCKED_FROM_NEXT_STATE then
        line.locked := search = LOCKED;
        current.locked := lock;
      else
        line.locked := line.search = LOCKED;
        current.locked := line.search = LOCKED & current.lock;
      endif;
      line.search := search;
      current.lock := lock;

      -- Take the lock confirmation and the core reset net, and register the writer's exits
      line.confirm_sync := line.confirm_first;
      current.confirm_sync := current.confirm_first;
      line.confirm_first := core.confirm;
      current.confirm_first := core.confirm & current.confirm;
      line.up := line.up_first;
      line.up_first := !side[CORE].reset;
      line.overrun := overran;
      line.left := leaving & side[WIDE].state = RUN;
    endif;

    -- A stuttering edge is no edge, so only a change counts against the clock ratio
    wide_ticked := next != side[WIDE] | line != line_before;
    side[WIDE] := next;
  endif;
end;
endruleset;

-- Resets

rule "core datapath reset"
  !quiet & resets_left > 0 & !side[CORE].reset
==>
begin
  resets_left := resets_left - 1;
  clear_side(side[CORE]);
  side[CORE].reset := true;
  clear_receive(core);

  -- Clear the wide side's views of the core reset and both answers at once, even while fiber_clk is stopped
  if RULES != RELEASE_2_0 then
    side[WIDE].up_first := false;
    side[WIDE].up := false;
  endif;
  if RULES = RELEASE_3_0 then
    line.up_first := false;
    line.up := false;
    side[WIDE].answer := false;
  endif;

  if reader() = CORE then
    reader_resets();
  endif;
  clear current;
end;

rule "core datapath reset ends"
  side[CORE].reset
==>
begin
  side[CORE].reset := false;
end;

-- The wide reset comes from a register write, so it is held for many core edges. The model holds it for five, the
-- longest chain of core registers that a wide signal passes.
rule "wide reset"
  !quiet & resets_left > 0 & !side[WIDE].reset
==>
begin
  resets_left := resets_left - 1;
  clear_side(side[WIDE]);
  side[WIDE].reset := true;
  wide_reset_edges := 0;
  clear_line(line);

  if RULES != RELEASE_2_0 then
    side[CORE].up_first := false;
    side[CORE].up := false;
  endif;
  if RULES = RELEASE_3_0 then
    side[CORE].answer := false;
  endif;

  if reader() = WIDE then
    reader_resets();
  endif;
  current.confirm_first := false;
  current.confirm_sync := false;
  current.lock := false;
  current.locked := false;
end;

rule "no more resets"
  !quiet & !side[CORE].reset & !side[WIDE].reset
==>
begin
  quiet := true;
end;

-- Properties

invariant "the locked status comes from a session that began after the last core datapath reset"
  status_shown() -> current.status;

liveness "both sides run a joint session again"
  quiet & side[CORE].state = RUN & side[WIDE].state = RUN & joined;

liveness "the receive lock is shown again"
  quiet & (ROLE = TRANSMIT | status_shown());
