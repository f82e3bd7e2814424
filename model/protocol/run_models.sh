#!/bin/bash
# Protocol model checks
set -u
cd "$(dirname "$0")/../.."
out=${MODEL_BUILD:-build/model}
mkdir -p "$out"
passed=0
failed=0

# Copy a model with some constants changed, and fail if a pattern is not found
variant() {
  local source=$1
  local target=$2
  shift 2
  cp "$source" "$target"
  for change in "$@"; do
    if ! grep -q "${change%%=*};" "$target"; then
      echo "FAIL  no '${change%%=*}' in $source"
      return 1
    fi
    sed -i "s/${change%%=*};/${change#*=};/" "$target"
  done
}

# Generate, compile and run one model. An empty expectation means the check must pass, otherwise the
# verifier must stop on an error that contains it. A run that expects an error, or a small one, can take one thread,
# which makes the search breadth first, so that it stops on a shortest trace and on the same error every time.
check() {
  local name=$1
  local model=$2
  local expect=$3
  local threads=${4:-4}
  local log="$out/$name.log"
  echo "model $name: generate"
  if ! rumur --threads "$threads" --deadlock-detection stuttering --output "$out/$name.c" "$model" > "$log" 2>&1; then
    echo "FAIL  $name does not generate (see $log)"
    failed=$((failed + 1))
    return
  fi
  echo "model $name: compile"
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL  $name does not compile (see $log)"
    failed=$((failed + 1))
    return
  fi

  # Check with a limit of five minutes
  echo "model $name: check"
  local start=$SECONDS
  timeout 300 "$out/$name" 2>&1 | tee -a "$log" \
    | awk 'match($0, /[0-9]+ states explored/) && substr($0, RSTART, RLENGTH) % 500000 == 0 {
             print "model '"$name"': " substr($0, RSTART, RLENGTH); fflush() }'
  local status=${PIPESTATUS[0]}
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E "^[[:space:]]*[0-9]+ states," "$log" | tail -1 | awk '{ print $1 " states, " $3 " rules" }')
  local error
  error=$(grep -A3 "error trace for the error" "$log" | grep -v -e "error trace" -e "^[[:space:]]*$" | head -1 \
          | sed 's/^[[:space:]]*//')
  if [ -z "$error" ]; then
    error=$(grep -m1 "^[[:space:]]*liveness property .* violated" "$log" | sed 's/^[[:space:]]*//; s/:$//')
  fi
  if [ "$status" -eq 124 ]; then
    echo "FAIL  $name runs past five minutes"
    failed=$((failed + 1))
  elif [ -z "$expect" ] && [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS  $name: $states, $seconds s"
    passed=$((passed + 1))
  elif [ -n "$expect" ] && [ "$status" -ne 0 ] && echo "$error" | grep -q "$expect"; then
    echo "PASS  $name fails as expected: $error, $states, $seconds s"
    passed=$((passed + 1))
  elif [ -n "$expect" ]; then
    echo "FAIL  $name should stop on '$expect' but gives '${error:-no error}' (see $log)"
    failed=$((failed + 1))
  else
    echo "FAIL  $name: ${error:-exit status $status}, $states, $seconds s (see $log)"
    failed=$((failed + 1))
  fi
}

# Message model at its own size and one step wider
check usb_link model/protocol/usb_link.m ""
if variant model/protocol/usb_link.m "$out/usb_link_wide.m" "COMMANDS: 3=COMMANDS: 4" "DEPTH: 2=DEPTH: 3"; then
  check usb_link_wide "$out/usb_link_wide.m" ""
else
  failed=$((failed + 1))
fi

# The earlier rule keeps the history across bus resets and must give the stale result. The variant keeps the
# history of a command that has run across a silence, so that this is the first fault found.
if variant model/protocol/usb_link.m "$out/usb_link_old_rule.m" "FORGET_ON_SESSION: [a-z]*=FORGET_ON_SESSION: false" \
     "SILENCE_FORGETS_RUN: [a-z]*=SILENCE_FORGETS_RUN: false"; then
  check usb_link_old_rule "$out/usb_link_old_rule.m" "stale result"
else
  failed=$((failed + 1))
fi

# Forgetting a command that has run on a silence must run it twice
if variant model/protocol/usb_link.m "$out/usb_link_silence.m" "SILENCE_FORGETS_RUN: [a-z]*=SILENCE_FORGETS_RUN: true"; then
  check usb_link_silence "$out/usb_link_silence.m" "runs at most once"
else
  failed=$((failed + 1))
fi

# Upstream pipeline as built, then without each of its two guards
check usb_upstream model/protocol/usb_upstream.m ""
for guard in SENT BUFFER; do
  if [ "$guard" = SENT ]; then
    other=BUFFER
    expect="marked sent only after its own header"
  else
    other=SENT
    expect="reads another command's data"
  fi
  name="usb_upstream_no_$(echo "$guard" | tr A-Z a-z)_guard"
  if variant model/protocol/usb_upstream.m "$out/$name.m" \
       "${guard}_GUARD: [a-z]*=${guard}_GUARD: false" "${other}_GUARD: [a-z]*=${other}_GUARD: true"; then
    check "$name" "$out/$name.m" "$expect"
  else
    failed=$((failed + 1))
  fi
done

# Session handshakes: copy a model with some constants changed, then check it
session() {
  local name=$1
  local model=$2
  local expect=$3
  local threads=$4
  shift 4
  if variant "$model" "$out/$name.m" "$@"; then
    check "$name" "$out/$name.m" "$expect" "$threads"
  else
    failed=$((failed + 1))
  fi
}

interleaver=model/protocol/interleaver_session.m
release_2_0="RULES: [A-Z_0-9]*=RULES: RELEASE_2_0"
handshake_fix="RULES: [A-Z_0-9]*=RULES: HANDSHAKE_FIX"
transmit="ROLE: [A-Z]*=ROLE: TRANSMIT"
locked_from_state="LOCKED_FROM_NEXT_STATE: [a-z]*=LOCKED_FROM_NEXT_STATE: false"

# Release 2.0 reads a block of the stopped writer's old session, and the handshake fix alone still shows the frozen
# lock after the reset
session interleaver_receive_2_0 "$interleaver" "did not join at its start" 1 "$release_2_0"
session interleaver_receive_handshake_fix "$interleaver" "locked status comes from a session" 1 "$handshake_fix"

# Release 3.0 must pass in both roles. In receive it shows an old lock again when locked_wide follows the search's
# state rather than its next state
check interleaver_receive_3_0 "$interleaver" "" 4
session interleaver_transmit_3_0 "$interleaver" "" 1 "$transmit"
session interleaver_receive_3_0_locked_from_state "$interleaver" "locked status comes from a session" 1 "$locked_from_state"

# Release 2.0 also loses the transmit session after a core reset while line_ref_clk stops and starts
session interleaver_transmit_2_0 "$interleaver" "deadlock" 1 "$transmit" "$release_2_0"

# The video sessions pass with the pixel side's report cleared by the core datapath reset. With their release 2.0
# handshakes they take data of an old session after two resets in one stop of the pixel clock
report_kept="REPORT_CLEARED: [a-z]*=REPORT_CLEARED: false"
for direction in ingress egress; do
  check "video_${direction}" "model/protocol/video_${direction}_session.m" "" 1
done
session video_ingress_2_0 model/protocol/video_ingress_session.m "entry that its session has not written" 1 "$report_kept"
session video_egress_2_0 model/protocol/video_egress_session.m "overwrites an entry that was not read" 1 "$report_kept"

# Return link crossings. These three runs must pass. On release 3.0 the transmit runs stop on a dropped frame
# counted twice and on a third delivery after two core datapath resets in one stop of ret_clk, and the receive run
# on the reset value of the held word taken by the return framer.
return_link=model/protocol/return_link_session.m
no_events="EVENTS: [a-z]*=EVENTS: false"
receive="ROLE: [A-Z]*=ROLE: RECEIVE"
no_safety="SAFETY: [a-z]*=SAFETY: false"
check return_link_transmit "$return_link" "" 1
session return_link_transmit_messages "$return_link" "" 1 "$no_events"
session return_link_receive "$return_link" "" 1 "$receive"

# With one reset the transmit messages keep the specification's rule, and in both roles the handshakes go on
session return_link_transmit_one_reset "$return_link" "" 1 "$no_events" "RESETS: [0-9]*=RESETS: 1"
session return_link_transmit_progress "$return_link" "" 4 "$no_safety"
session return_link_receive_progress "$return_link" "" 4 "$receive" "$no_safety"

# Without resets each message and event crosses once, because of the destination's guards. A source that offers on
# any edge rather than once a frame has its next message taken twice after one reset.
no_resets="RESETS: [0-9]*=RESETS: 0"
session return_link_no_resets "$return_link" "" 1 "$no_resets"
session return_link_no_once_guard "$return_link" "delivered again without a reset" 1 "$no_resets" \
  "ONCE_GUARD: [a-z]*=ONCE_GUARD: false"
session return_link_no_event_guard "$return_link" "counted twice" 1 "$no_resets" "EVENT_GUARD: [a-z]*=EVENT_GUARD: false"
session return_link_any_offer "$return_link" "delivered again without a reset" 1 "$no_events" \
  "RESETS: [0-9]*=RESETS: 1" "FRAME_EDGES: [0-9]*=FRAME_EDGES: 1"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
