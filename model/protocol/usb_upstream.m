-- USB upstream port and link sender, cycle by cycle

const
  COMMANDS: 3;
  WORDS: 2;
  SENT_GUARD: true;
  BUFFER_GUARD: true;
  HOST_DATA: COMMANDS + 1;

type
  command_t: 1..COMMANDS;
  count_t: 0..COMMANDS;
  owner_t: 0..HOST_DATA;
  word_t: 0..WORDS-1;
  payload_t: enum { NO_DATA, ZERO_DATA, BUFFER_DATA };
  exchange_t: enum { IDLE, DATA_WAIT };
  phase_t: enum { SENDER_IDLE, HEADER, DATA };
  host_t: enum { QUIET, DATA_TOKEN, ZERO_TOKEN, PACKET_END };

  slot_t: record
    valid: boolean;
    command: command_t;
    payload: payload_t;
  end;

  port_t: record
    inflight: slot_t;
    inflight_sent: boolean;
    pending: slot_t;
    sequence_bit: boolean;
    retry_due: boolean;
    exchange: exchange_t;
    accept_queue: boolean;
    accept_store: boolean;
    token_payload: payload_t;
    result_done_q: boolean;
    issued: count_t;
  end;

  sender_t: record
    phase: phase_t;
    out_valid: boolean;
    packet_taken: boolean;
    word: word_t;
    command: command_t;
    payload: payload_t;
  end;

var
  port: port_t;
  sender: sender_t;

  -- Observers
  buffer_owner: owner_t;
  header_taken: array [command_t] of boolean;
  delivered: array [command_t] of boolean;
  sequence_of: array [command_t] of boolean;
  last_result: count_t;
  taken: array [command_t] of 0..2;
  last_taken: count_t;

function last_word(payload: payload_t): word_t;
begin
  if payload = BUFFER_DATA then
    return WORDS - 1;
  endif;
  return 0;
end;

procedure empty(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure load(var slot: slot_t; command: command_t; payload: payload_t);
begin
  slot.valid := true;
  slot.command := command;
  slot.payload := payload;
end;

startstate
begin
  undefine port;
  empty(port.inflight);
  port.inflight_sent := false;
  empty(port.pending);
  port.sequence_bit := false;
  port.retry_due := false;
  port.exchange := IDLE;
  port.result_done_q := false;
  port.issued := 0;

  undefine sender;
  sender.phase := SENDER_IDLE;
  sender.out_valid := false;
  sender.packet_taken := false;

  buffer_owner := 0;
  for i: command_t do
    header_taken[i] := false;
    delivered[i] := false;
    undefine sequence_of[i];
    taken[i] := 0;
  endfor;
  last_result := 0;
  last_taken := 0;
end;

-- One clock edge. The inputs are the host's bus, an IN poll, a result from the link receiver, a pop by the
-- link, a state message that is due and the repeat timer. A result comes only for a command whose packet has
-- left, and never for an older command than the last result, because both links keep their order.
ruleset host: host_t; poll: boolean; result: count_t; pop: boolean; state_due: boolean; timer: boolean do
rule "clock"
  (port.exchange = IDLE -> host != PACKET_END)
  & (port.exchange = DATA_WAIT -> (host = QUIET | host = PACKET_END))
  & ((host = DATA_TOKEN | host = ZERO_TOKEN | poll) -> port.issued < COMMANDS)
  & (result != 0 -> (delivered[result] & result >= last_result))
  & (pop -> sender.out_valid)
==>
var next: port_t;
var next_sender: sender_t;
var request: boolean;
var result_done: boolean;
var new_command: boolean;
var new_payload: payload_t;
begin
  next := port;
  next_sender := sender;
  next_sender.packet_taken := false;
  request := port.inflight.valid & (!port.inflight_sent | port.retry_due);

  -- Take the result of the command in flight
  result_done := false;
  if result != 0 then
    last_result := result;
    if port.inflight.valid & port.inflight_sent then
      if sequence_of[result] = port.sequence_bit then
        if result != port.inflight.command then
          error "result taken for another command";
        endif;
        if port.inflight.command <= last_taken then
          error "results taken out of command order";
        endif;
        result_done := true;
        taken[result] := taken[result] + 1;
        last_taken := result;
      endif;
    endif;
  endif;

  -- Move the queue on
  if result_done then
    next.sequence_bit := !port.sequence_bit;
    next.inflight := port.pending;
    next.inflight_sent := false;
    empty(next.pending);
  endif;

  -- Answer a token with the queue as it will be after this edge
  if host = DATA_TOKEN | host = ZERO_TOKEN then
    next.exchange := DATA_WAIT;
    next.accept_queue := !next.pending.valid;
    next.accept_store := true;
    if next.inflight.valid then
      if next.inflight.payload = BUFFER_DATA then
        next.accept_store := false;
      endif;
    endif;
    if next.pending.valid then
      if next.pending.payload = BUFFER_DATA then
        next.accept_store := false;
      endif;
    endif;
    if BUFFER_GUARD & (sender.phase != SENDER_IDLE | request) then
      next.accept_store := false;
    endif;
    if host = DATA_TOKEN then
      next.token_payload := BUFFER_DATA;
    else
      next.token_payload := ZERO_DATA;
    endif;
  endif;

  -- Write bytes from the bus into the uplink buffer
  new_command := false;
  new_payload := NO_DATA;
  if port.exchange = DATA_WAIT then
    if port.accept_queue & port.accept_store then
      buffer_owner := HOST_DATA;
    endif;
    if host = PACKET_END then
      next.exchange := IDLE;
      undefine next.accept_queue;
      undefine next.accept_store;
      undefine next.token_payload;
      if port.accept_queue & port.issued < COMMANDS then
        if port.token_payload = ZERO_DATA then
          new_command := true;
          new_payload := ZERO_DATA;
        elsif port.accept_store then
          new_command := true;
          new_payload := BUFFER_DATA;
        endif;
      endif;
      if buffer_owner = HOST_DATA then
        buffer_owner := new_payload = BUFFER_DATA ? port.issued + 1 : 0;
      endif;
    endif;
  endif;

  -- Queue a command from the host
  if new_command then
    next.issued := port.issued + 1;
    if !next.inflight.valid then
      load(next.inflight, next.issued, new_payload);
      next.inflight_sent := false;
    else
      load(next.pending, next.issued, new_payload);
    endif;
  endif;

  -- Ask for IN data when nothing else waits
  if poll & !next.inflight.valid & !next.pending.valid then
    next.issued := next.issued + 1;
    load(next.inflight, next.issued, NO_DATA);
    next.inflight_sent := false;
  endif;

  -- Mark the command sent when the sender reports its header
  if sender.packet_taken & port.inflight.valid & !result_done & !(SENT_GUARD & port.result_done_q) then
    next.inflight_sent := true;
    next.retry_due := false;
  elsif timer then
    next.retry_due := true;
  endif;
  next.result_done_q := SENT_GUARD & result_done;

  -- Link sender
  if sender.out_valid then
    if pop then
      next_sender.out_valid := false;
      if sender.phase = HEADER then
        if sender.payload = NO_DATA then
          delivered[sender.command] := true;
          next_sender.phase := SENDER_IDLE;
        else
          next_sender.phase := DATA;
        endif;
      elsif sender.phase = DATA then
        if sender.word = last_word(sender.payload) then
          delivered[sender.command] := true;
          next_sender.phase := SENDER_IDLE;
        else
          next_sender.word := sender.word + 1;
        endif;
      endif;
    endif;
  elsif sender.phase = DATA then
    if sender.payload = BUFFER_DATA & buffer_owner != sender.command then
      error "the link sender reads another command's data";
    endif;
    next_sender.out_valid := true;
  elsif sender.phase = SENDER_IDLE then
    if state_due then
      next_sender.out_valid := true;
    elsif request then
      next_sender.out_valid := true;
      next_sender.packet_taken := true;
      next_sender.phase := HEADER;
      next_sender.word := 0;
      next_sender.command := port.inflight.command;
      next_sender.payload := port.inflight.payload;
      header_taken[port.inflight.command] := true;
      sequence_of[port.inflight.command] := port.sequence_bit;
    endif;
  endif;
  if next_sender.phase = SENDER_IDLE then
    undefine next_sender.word;
    undefine next_sender.command;
    undefine next_sender.payload;
  endif;

  -- Clock edge
  port := next;
  sender := next_sender;
end;
endruleset;

-- Properties

invariant "a command is marked sent only after its own header has left"
  port.inflight.valid & port.inflight_sent -> header_taken[port.inflight.command];

invariant "a result is taken at most once"
  forall i: command_t do taken[i] <= 1 endforall;

liveness "every command completes"
  port.issued = COMMANDS & !port.inflight.valid & !port.pending.valid;
