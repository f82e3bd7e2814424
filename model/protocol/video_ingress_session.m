-- Video ingress session handshake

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

  -- fmx_vid_in, the writer on pix_clk
  pixel_t: record
    reset: boolean;
    alive_first: boolean;
    alive: boolean;
    next_valid: boolean;
    current_valid: boolean;
    write: pointer_t;
    write_gray: pointer_t;
    read_first: pointer_t;
    read_second: pointer_t;
    read: pointer_t;
    down: boolean;
    down_seen: boolean;
  end;

  -- fmx_vid_pack, the reader on the core clock
  core_t: record
    reset: boolean;
    pixel_up_first: boolean;
    pixel_up: boolean;
    seen_first: boolean;
    seen_second: boolean;
    seen_delay: boolean;
    seen: boolean;
    up: boolean;
    write_first: pointer_t;
    write_second: pointer_t;
    write_delay: pointer_t;
    write: pointer_t;
    fetch: pointer_t;
    fetch_gray: pointer_t;
  end;

var
  pixel: pixel_t;
  core: core_t;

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

procedure clear_pixel(var p: pixel_t);
begin
  p.alive_first := false;
  p.alive := false;
  p.next_valid := false;
  p.current_valid := false;
  p.write := 0;
  p.write_gray := 0;
  p.read_first := 0;
  p.read_second := 0;
  p.read := 0;
  p.down := false;
  p.down_seen := false;
end;

procedure clear_core(var c: core_t);
begin
  c.pixel_up_first := false;
  c.pixel_up := false;
  c.seen_first := false;
  c.seen_second := false;
  c.seen_delay := false;
  c.seen := false;
  c.up := false;
  c.write_first := 0;
  c.write_second := 0;
  c.write_delay := 0;
  c.write := 0;
  c.fetch := 0;
  c.fetch_gray := 0;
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

-- Move reads on towards the word slots, and check the one that arrives there. A side that goes down drops the reads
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
  clear_pixel(pixel);
  pixel.reset := true;
  clear_core(core);
  core.reset := true;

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

-- The core clock never stops and is the fastest, so pix_clk takes at most one edge between two core edges
ruleset fetch: boolean do
rule "core clock"
  fetch -> (!core.reset & core_alive() & core.fetch != core.write)
==>
var next: core_t;
begin
  pixel_ticked := false;
  if pixel.reset & pixel_reset_edges < HOLD_EDGES then
    pixel_reset_edges := pixel_reset_edges + 1;
  endif;
  if !core.reset then
    next := core;

    -- Take the pixel reset net and the pixel side's report that it has seen this side down
    next.pixel_up_first := !pixel.reset;
    next.pixel_up := core.pixel_up_first;
    next.seen_first := pixel.down_seen;
    next.seen_second := core.seen_first;
    next.seen_delay := core.seen_second;
    next.seen := core.seen_delay;
    next.up := core.up | core.seen;

    -- Synchronize the write pointer and hold it two more cycles
    next.write_first := pixel.write_gray;
    next.write_second := core.write_first;
    next.write_delay := core.write_second;
    next.write := core.write_delay;

    -- Fetch entries while both sides are up, and clear the pointer otherwise
    if !core_alive() then
      next.fetch := 0;
      reader_clears();
    elsif fetch then
      reads_move(judge(core.fetch % ENTRIES));
      next.fetch := (core.fetch + 1) % (2*ENTRIES);
    else
      reads_move(NO_READ);
    endif;
    next.fetch_gray := core.fetch;

    core := next;
  endif;
end;
endruleset;

-- Pixel clock

-- A token is an entry that the tokenizer has ready to write. An edge in reset that takes a token releases the reset.
ruleset token: boolean do
rule "pixel clock"
  !pixel_ticked
  & (token -> ((pixel.reset & pixel_reset_edges = HOLD_EDGES) | (!pixel.reset & pixel.current_valid)))
==>
var next: pixel_t;
var room: boolean;
begin
  if pixel.reset then
    if token then
      pixel.reset := false;
      pixel_ticked := true;
    endif;
  else
    next := pixel;

    -- Take the core side's state and the read pointer, held one more cycle
    next.alive_first := core.up;
    next.alive := pixel.alive_first;
    next.read_first := core.fetch_gray;
    next.read_second := pixel.read_first;
    next.read := pixel.read_second;

    -- Start a session once the core side is seen up after the pointers were cleared
    if pixel.alive & writer_cleared then
      writer_cleared := false;
      writer_wrote := false;
      forget_entries();
      joined := !reader_used;
    endif;

    -- Write a token if there is room, and clear the pointer while the core side is down
    next.next_valid := pixel.alive;
    next.current_valid := pixel.next_valid & pixel.alive;
    room := held(pixel.write, pixel.read) != ENTRIES;
    if !pixel.alive then
      next.write := 0;
      writer_cleared := true;
    elsif token & room then
      if joined & written[pixel.write % ENTRIES] then
        error "the writer overwrites an entry that was not read";
      endif;
      written[pixel.write % ENTRIES] := true;
      writer_wrote := true;
      next.write := (pixel.write + 1) % (2*ENTRIES);
    endif;
    next.write_gray := pixel.write;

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
  reader_resets();

  -- With the change the core datapath reset is an asynchronous clear of core_down_q and core_down_seen, so the
  -- report falls at once, even while pix_clk is stopped, and stays 0 until the reset ends. The core then comes up only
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
  writer_cleared := true;
end;

rule "no more resets"
  !quiet & !core.reset & !pixel.reset
==>
begin
  quiet := true;
end;

-- Properties

liveness "both sides run a joint session again"
  quiet & pixel.alive & core_alive() & joined;
