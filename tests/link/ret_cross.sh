#!/bin/sh
# Return link crossings under a stopped clock
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${RET_CROSS_OUT:-$root/build/ret_cross}"
rtl="${RET_CROSS_RTL:-rtl}"
fault="${RET_CROSS_FAULT:-tests/cases/mailbox_no_once_guard.patch}"
mkdir -p "$out"
cd "$root"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "ret_cross: pass $1"
}

fail() {
  failed=$((failed + 1))
  echo "ret_cross: FAIL $1"
}

# Build the bench against one copy of the RTL
build() {
  name=$1
  source=$2
  echo "ret_cross: build $name"
  if verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module ret_cross_tb --Mdir "$out/$name" -o ret_cross_tb -y "$source" +libext+.sv \
      tests/link/ret_cross_tb.sv > "$out/build_$name.log" 2>&1; then
    return 0
  fi
  grep -m 10 "%Error" "$out/build_$name.log"
  fail "build $name (see $out/build_$name.log)"
  return 1
}

# Run the bench and keep its summary in bench_failed, empty when the run has none
run() {
  name=$1
  log="$out/$name.log"
  echo "ret_cross: run $name"
  timeout 300 "$out/$name/ret_cross_tb" > "$log" 2>&1
  code=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
  bench_failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) failed.*/\1/p')
  if [ "$code" -ne 0 ]; then
    bench_failed=""
    summary="exit $code"
  fi
}

# The RTL as it stands
if build rtl "$rtl"; then
  run rtl
  grep "^ret_cross: FAIL" "$log" | sed 's/^ret_cross: FAIL /  /'
  if [ "$bench_failed" = "0" ]; then
    pass "rtl ($summary)"
  else
    fail "rtl (${summary:-no summary}, see $log)"
  fi
fi

# A copy without the destination's once-per-request guard must fail with the message that the patch expects
expect=$(sed -n 's/^# expect: //p' "$fault" 2>/dev/null)
copy="$out/rtl_no_once_guard"
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$rtl" "$copy/rtl"
if [ -z "$expect" ]; then
  fail "mailbox_no_once_guard (no expect line in $fault)"
elif ! patch -p1 -s -d "$copy" < "$fault"; then
  fail "mailbox_no_once_guard (patch does not apply)"
elif build no_once_guard "$copy/rtl"; then
  run no_once_guard
  if [ -n "$bench_failed" ] && [ "$bench_failed" -gt 0 ] && grep -qF "$expect" "$log"; then
    pass "mailbox_no_once_guard fails as expected ($summary)"
  else
    fail "mailbox_no_once_guard should fail with '$expect' (${summary:-no summary}, see $log)"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
