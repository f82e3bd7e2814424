-- Video egress session handshake

const
  ENTRIES: 2;
  RESETS: 2;
  REPORT_CLEARED: true;
  READ_STAGES: 3;
  HOLD_EDGES: 5;

type
  pointer_t: 0..2*ENTRIES-1;
  entry_t: 0..ENTRIES-1;
  verdict_t: enum { NO_READ, GOOD_READ, STALE_SESSION, UNWRITTEN_ENTRY };

  -- fmx_vid_unpack, the writer on the core clock
  core_t: record
    reset: boolean;
    pixel_up_first: boolean;
    pixel_up: boolean;
    seen_first: boolean;
    seen_second: boolean;
    seen_delay: boolean;
    seen: boolean;
    up: boolean;
    ack_first: boolean;
    ack: boolean;
    read_first: pointer_t;
    read_second: pointer_t;
    read: pointer_t;
    write: pointer_t;
    request: boolean;
    items: pointer_t;
  end;

  -- fmx_vid_out, the reader on vcxo_clk
  pixel_t: record
    reset: boolean;
    alive_first: boolean;
    alive: boolean;
    request_first: boolean;
    request: boolean;
    ack: boolean;
    items: pointer_t;
    read: pointer_t;
    read_gray: pointer_t;
    down: boolean;
    down_seen: boolean;
  end;

var
  core: core_t;
  pixel: pixel_t;

  -- Environment
  resets_left: 0..RESETS;
  quiet: boolean;
  pixel_ticked: boolean;
  pixel_reset_edges: 0..HOLD_EDGES;

  -- Observers
  written: array [entry_t] of boolean;
  joined: boolean;
  reader_used: boolean;
  writer_cleared: boolean;
  writer_wrote: boolean;
  in_flight: array [0..READ_STAGES-1] of verdict_t;

procedure clear_core(var c: core_t);
begin
  c.pixel_up_first := false;
  c.pixel_up := false;
  c.seen_first := false;
  c.seen_second := false;
  c.seen_delay := false;
  c.seen := false;
  c.up := false;
  c.ack_first := false;
  c.ack := false;
  c.read_first := 0;
  c.read_second := 0;
  c.read := 0;
  c.write := 0;
  c.request := false;
  c.items := 0;
end;

procedure clear_pixel(var p: pixel_t);
begin
  p.alive_first := false;
  p.alive := false;
  p.request_first := false;
  p.request := false;
  p.ack := false;
  p.items := 0;
  p.read := 0;
  p.read_gray := 0;
  p.down := false;
  p.down_seen := false;
end;

procedure forget_entries();
begin
  for e: entry_t do
    written[e] := false;
  endfor;
end;

procedure drop_reads();
begin
  for i: 0..READ_STAGES-1 do
    in_flight[i] := NO_READ;
  endfor;
end;

-- Reset or clear a reader. An entry is one word, so a reader that clears while the writer's session has written
-- nothing yet takes part in that session from its start.
procedure reader_resets();
begin
  forget_entries();
  joined := !writer_cleared & !writer_wrote;
  reader_used := false;
  drop_reads();
end;

procedure reader_clears();
begin
  if reader_used then
    reader_resets();
  endif;
  drop_reads();
end;

-- Judge a read when it is issued, and mark the entry read
function judge(e: entry_t): verdict_t;
var verdict: verdict_t;
begin
  verdict := GOOD_READ;
  if !written[e] then
    verdict := UNWRITTEN_ENTRY;
  endif;
  if !joined then
    verdict := STALE_SESSION;
  endif;
  written[e] := false;
  reader_used := true;
  return verdict;
end;

-- Move reads on towards the item slots, and check the one that arrives there. A side that goes down drops the reads
-- on their way, so only a read that arrives is used.
procedure reads_move(verdict: verdict_t);
begin
  switch in_flight[READ_STAGES-1]
  case STALE_SESSION:
    error "the reader takes an entry from a session that it did not join at its start";
  case UNWRITTEN_ENTRY:
    error "the reader takes an entry that its session has not written";
  endswitch;
  for i: 1..READ_STAGES-1 do
    in_flight[READ_STAGES-i] := in_flight[READ_STAGES-1-i];
  endfor;
  in_flight[0] := verdict;
end;

function core_alive(): boolean;
begin
  return core.pixel_up & core.up;
end;

function held(write: pointer_t; read: pointer_t): pointer_t;
begin
  return (write + 2*ENTRIES - read) % (2*ENTRIES);
end;

-- Both domains start in reset, as they do while CTRL.run is 0
startstate
begin
  clear_core(core);
  core.reset := true;
  clear_pixel(pixel);
  pixel.reset := true;

  resets_left := RESETS;
  quiet := false;
  pixel_ticked := false;
  pixel_reset_edges := HOLD_EDGES;

  forget_entries();
  joined := false;
  reader_used := false;
  writer_cleared := true;
  writer_wrote := false;
  drop_reads();
end;

-- Core clock

-- The core clock never stops and is the fastest, so vcxo_clk takes at most one edge between two core edges.
-- An item is one that the demultiplexer delivers on this edge.
ruleset item: boolean do
rule "core clock"
  item -> !core.reset
==>
var next: core_t;
var written_next: pointer_t;
begin
  pixel_ticked := false;
  if pixel.reset & pixel_reset_edges < HOLD_EDGES then
    pixel_reset_edges := pixel_reset_edges + 1;
  endif;
  if !core.reset then
    next := core;

    -- Take the pixel reset net, the pixel side's report, the acknowledge and the read pointer
    next.pixel_up_first := !pixel.reset;
    next.pixel_up := core.pixel_up_first;
    next.seen_first := pixel.down_seen;
    next.seen_second := core.seen_first;
    next.seen_delay := core.seen_second;
    next.seen := core.seen_delay;
    next.up := core.up | core.seen;
    next.ack_first := pixel.ack;
    next.ack := core.ack_first;
    next.read_first := pixel.read_gray;
    next.read_second := core.read_first;
    next.read := core.read_second;

    -- Start a session once both sides are up after the pointer was cleared
    if core_alive() & writer_cleared then
      writer_cleared := false;
      writer_wrote := false;
      forget_entries();
      joined := !reader_used;
    endif;

    -- Write an item unless the buffer is full
    written_next := core.write;
    if item & core_alive() & held(core.write, core.read) != ENTRIES then
      if joined & written[core.write % ENTRIES] then
        error "the writer overwrites an entry that was not read";
      endif;
      written[core.write % ENTRIES] := true;
      writer_wrote := true;
      written_next := (core.write + 1) % (2*ENTRIES);
    endif;

    -- Hand the written total over with a toggle, and clear both while a side is down
    if !core_alive() then
      next.write := 0;
      next.request := false;
      next.items := 0;
      writer_cleared := true;
    else
      next.write := written_next;
      if core.request = core.ack then
        next.request := !core.request;
        next.items := written_next;
      endif;
    endif;

    core := next;
  endif;
end;
endruleset;

-- Pixel clock

-- A read takes the head item towards the pixel pins. An edge in reset that reads releases the reset.
ruleset read: boolean do
rule "pixel clock"
  !pixel_ticked
  & (read -> ((pixel.reset & pixel_reset_edges = HOLD_EDGES)
              | (!pixel.reset & pixel.alive & pixel.items != pixel.read)))
==>
var next: pixel_t;
begin
  if pixel.reset then
    if read then
      pixel.reset := false;
      pixel_ticked := true;
    endif;
  else
    next := pixel;

    -- Take the core side's state and the write handshake
    next.alive_first := core.up;
    next.alive := pixel.alive_first;
    next.request_first := core.request;
    next.request := pixel.request_first;

    -- Take the written total at each toggle, and clear it while the core side is down. A total from the writer's
    -- session is state of that session, as a read is.
    if !pixel.alive then
      next.ack := false;
      next.items := 0;
    elsif pixel.request != pixel.ack then
      next.ack := pixel.request;
      next.items := core.items;
      if core.items != 0 then
        reader_used := true;
      endif;
    endif;

    -- Read items up to the written total
    if !pixel.alive then
      next.read := 0;
      reader_clears();
    elsif read then
      reads_move(judge(pixel.read % ENTRIES));
      next.read := (pixel.read + 1) % (2*ENTRIES);
    else
      reads_move(NO_READ);
    endif;
    next.read_gray := pixel.read;

    -- Report the core side down once the cleared pointer is published
    next.down := !pixel.alive;
    next.down_seen := pixel.down;
    if REPORT_CLEARED & core.reset then
      next.down := false;
      next.down_seen := false;
    endif;

    pixel_ticked := next != pixel;
    pixel := next;
  endif;
end;
endruleset;

-- Resets

rule "core datapath reset"
  !quiet & resets_left > 0 & !core.reset
==>
begin
  resets_left := resets_left - 1;
  clear_core(core);
  core.reset := true;
  writer_cleared := true;

  -- With the change the core datapath reset is an asynchronous clear of core_down_q and core_down_seen, so the
  -- report falls at once, even while vcxo_clk is stopped, and stays 0 until the reset ends. The core then comes up only
  -- on a report made after the pixel side has seen this reset.
  if REPORT_CLEARED then
    pixel.down := false;
    pixel.down_seen := false;
  endif;
end;

rule "core datapath reset ends"
  core.reset
==>
begin
  core.reset := false;
end;

-- The pixel reset comes from a register write, so it is held for many core edges. The model holds it for five, the
-- longest chain of core registers that a pixel signal passes.
rule "pixel reset"
  !quiet & resets_left > 0 & !pixel.reset
==>
begin
  resets_left := resets_left - 1;
  clear_pixel(pixel);
  pixel.reset := true;
  pixel_reset_edges := 0;
  reader_resets();
end;

rule "no more resets"
  !quiet & !core.reset & !pixel.reset
==>
begin
  quiet := true;
end;

-- Properties

liveness "both sides run a joint session again"
  quiet & core_alive() & pixel.alive & joined;
