-- USB link protocol messages

const
  COMMANDS: 3;
  DEPTH: 2;
  SESSIONS: 4;
  FORGET_ON_SESSION: true;
  SILENCE_FORGETS_RUN: false;

type
  session_t: 0..SESSIONS-1;
  command_t: 1..COMMANDS;
  count_t: 0..COMMANDS;
  kind_t: enum { COMMAND, RESULT, STATE };
  message_t: record
    kind: kind_t;
    session: session_t;
    sequence: boolean;
    command: command_t;
  end;
  link_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of message_t;
  end;
  step_t: enum { IDLE, READY, ACTIVE, KEPT };

var
  forward: link_t;
  back: link_t;

  -- Upstream port
  up_session: session_t;
  up_sequence: boolean;
  inflight_valid: boolean;
  inflight: command_t;
  inflight_sent: boolean;
  pending_valid: boolean;
  pending: command_t;
  issued: count_t;
  resets_allowed: boolean;

  -- Downstream port
  step: step_t;
  history: boolean;
  down_session: session_t;
  down_sequence: boolean;
  current: command_t;
  result_send: boolean;
  silent: boolean;

  -- Observers
  executed: array [command_t] of 0..2;
  taken: array [command_t] of 0..2;
  last_taken: count_t;
  caught_up: boolean;

-- Links

procedure push(var link: link_t; kind: kind_t; session: session_t; sequence: boolean; command: command_t);
begin
  link.slot[link.count].kind := kind;
  link.slot[link.count].session := session;
  link.slot[link.count].sequence := sequence;
  link.slot[link.count].command := command;
  link.count := link.count + 1;
end;

procedure push_state(var link: link_t; session: session_t);
begin
  link.slot[link.count].kind := STATE;
  link.slot[link.count].session := session;
  link.count := link.count + 1;
end;

procedure remove(var link: link_t; position: 0..DEPTH-1);
begin
  for j: 0..DEPTH-2 do
    if j >= position & j + 1 < link.count then
      link.slot[j] := link.slot[j + 1];
    endif;
  endfor;
  link.count := link.count - 1;
  undefine link.slot[link.count];
end;

function only_session(link: link_t; session: session_t): boolean;
begin
  for j: 0..DEPTH-1 do
    if j < link.count & link.slot[j].session != session then
      return false;
    endif;
  endfor;
  return true;
end;

procedure forget();
begin
  history := false;
  undefine down_session;
  undefine down_sequence;
  undefine current;
  step := IDLE;
  result_send := false;
end;

procedure put_in_flight(command: command_t);
begin
  inflight_valid := true;
  inflight := command;
  inflight_sent := false;
end;

startstate
begin
  undefine forward;
  undefine back;
  forward.count := 0;
  back.count := 0;

  up_session := 0;
  up_sequence := false;
  inflight_valid := false;
  undefine inflight;
  inflight_sent := false;
  pending_valid := false;
  undefine pending;
  issued := 0;
  resets_allowed := true;

  step := IDLE;
  history := false;
  undefine down_session;
  undefine down_sequence;
  undefine current;
  result_send := false;
  silent := false;

  for i: command_t do
    executed[i] := 0;
    taken[i] := 0;
  endfor;
  last_taken := 0;
  caught_up := true;
end;

-- Upstream port

rule "host command"
  issued < COMMANDS & !pending_valid
==>
begin
  issued := issued + 1;
  if inflight_valid then
    pending_valid := true;
    pending := issued;
  else
    put_in_flight(issued);
  endif;
end;

-- A repeat may leave at any time, which covers every value of the 2 ms timer.
rule "send command"
  inflight_valid & forward.count < DEPTH
==>
begin
  push(forward, COMMAND, up_session, up_sequence, inflight);
  inflight_sent := true;
end;

rule "send upstream state"
  forward.count < DEPTH
==>
begin
  push_state(forward, up_session);
end;

-- A session lasts at least 2 ms, against 13 us for a crossing and 128 us between state messages. Before the next
-- bus reset the downstream port has therefore acted on a state message of this session, and nothing of an earlier
-- session is still on a link, queued for sending or running.
rule "bus reset"
  resets_allowed
  & caught_up
  & only_session(forward, up_session)
  & only_session(back, up_session)
  & !(step != IDLE & down_session != up_session & (step = READY | step = ACTIVE | result_send))
==>
begin
  up_session := (up_session + 1) % SESSIONS;
  up_sequence := false;
  inflight_valid := false;
  undefine inflight;
  inflight_sent := false;
  pending_valid := false;
  undefine pending;
  caught_up := false;
end;

rule "no more bus resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

rule "upstream takes a message"
  back.count > 0
==>
var message: message_t;
begin
  message := back.slot[0];
  remove(back, 0);
  if message.kind != RESULT then
    error "unexpected message at the upstream port";
  endif;

  -- Ignore results of an earlier session
  if message.session = up_session then
    if message.sequence != up_sequence then
      if taken[message.command] = 0 then
        error "result with the other sequence bit for a command not taken";
      endif;
    elsif !inflight_valid | !inflight_sent then
      error "result for no command in flight";
    elsif message.command != inflight then
      error "stale result taken for a new command";
    else
      -- Take the result and move the queue on
      if inflight <= last_taken then
        error "results taken out of command order";
      endif;
      taken[inflight] := taken[inflight] + 1;
      last_taken := inflight;
      up_sequence := !up_sequence;
      if pending_valid then
        put_in_flight(pending);
        pending_valid := false;
        undefine pending;
      else
        inflight_valid := false;
        undefine inflight;
        inflight_sent := false;
      endif;
    endif;
  endif;
end;

-- Downstream port

rule "downstream takes a message"
  forward.count > 0
==>
var message: message_t;
var repeat: boolean;
begin
  message := forward.slot[0];
  remove(forward, 0);

  switch message.kind
  case STATE:
    -- End a silence
    silent := false;

    -- Forget the history on another session, except while a command runs on the bus
    if step != ACTIVE then
      if message.session = up_session then
        caught_up := true;
      endif;
      if FORGET_ON_SESSION & history then
        if message.session != down_session then
          forget();
        endif;
      endif;
    endif;

  case COMMAND:
    repeat := false;
    if history then
      repeat := message.session = down_session & message.sequence = down_sequence;
    endif;
    if !repeat then
      -- Take a new command unless the last one is still waiting or running, or the link is silent
      if !silent & (step = IDLE | step = KEPT) then
        history := true;
        down_session := message.session;
        down_sequence := message.sequence;
        current := message.command;
        step := READY;
        result_send := false;
      endif;
    elsif message.command != current then
      error "stale result for a new command";
    elsif step = KEPT then
      result_send := true;
    endif;

  else
    error "unexpected message at the downstream port";
  endswitch;
end;

-- No state message for 16 ms. The downstream port has finished sending any result by then, and the upstream
-- port still holds its session because it hears the downstream port.
rule "forward link silent"
  !silent & forward.count = 0 & !result_send
==>
begin
  silent := true;
end;

-- Silence drops a command that waits, and as built also the history of one that has run
rule "silence forgets"
  silent & (step = READY | (SILENCE_FORGETS_RUN & (history | step = KEPT)))
==>
begin
  if step = ACTIVE then
    history := false;
  else
    forget();
  endif;
end;

rule "start on the bus"
  step = READY & !silent
==>
begin
  step := ACTIVE;
end;

rule "finish on the bus"
  step = ACTIVE
==>
begin
  executed[current] := executed[current] + 1;
  step := KEPT;
  result_send := true;
end;

rule "send result"
  step = KEPT & result_send & back.count < DEPTH
==>
begin
  push(back, RESULT, down_session, down_sequence, current);
  result_send := false;
end;

-- Lossy links

ruleset position: 0..DEPTH-1 do
  rule "lose a forward message"
    position < forward.count
  ==>
  begin
    remove(forward, position);
  end;

  rule "lose a return message"
    position < back.count
  ==>
  begin
    remove(back, position);
  end;
endruleset;

-- Properties

invariant "a command runs at most once"
  forall i: command_t do executed[i] <= 1 endforall;

invariant "a result is taken at most once"
  forall i: command_t do taken[i] <= 1 endforall;

invariant "a taken result comes from a run"
  forall i: command_t do taken[i] = 0 | executed[i] = 1 endforall;

liveness "every command completes once bus resets stop"
  !resets_allowed & issued = COMMANDS & !inflight_valid & !pending_valid;
