#!/bin/bash
# Link protocol model checks
set -u
cd "$(dirname "$0")/../.."
out=build/model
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
# verifier must stop on an error that contains it.
check() {
  local name=$1
  local model=$2
  local expect=$3
  local log="$out/$name.log"
  echo "model $name: generate"
  if ! rumur --threads 4 --deadlock-detection stuttering --output "$out/$name.c" "$model" > "$log" 2>&1; then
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
    | awk '/states explored/ && $3 % 500000 == 0 { print "model '"$name"': " $3 " states"; fflush() }'
  local status=${PIPESTATUS[0]}
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E "^[[:space:]]*[0-9]+ states," "$log" | tail -1 | awk '{ print $1 " states, " $3 " rules" }')
  local error
  error=$(grep -A3 "error trace for the error" "$log" | grep -v -e "error trace" -e "^[[:space:]]*$" | head -1 \
          | sed 's/^[[:space:]]*//')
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
