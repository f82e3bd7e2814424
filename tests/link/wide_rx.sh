#!/bin/sh
# Unit testbench of the wide receiver and its broken copy
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${WIDE_RX_OUT:-$root/build/wide_rx}"
rtl="${WIDE_RX_RTL:-rtl}"
mkdir -p "$out"
cd "$root"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "wide_rx: pass $1"
}

fail() {
  failed=$((failed + 1))
  echo "wide_rx: FAIL $1"
}

# Core clock phases against the wide clock, in ns of whole even picoseconds
phases="2.5 0.0 4.1 6.3"

# Case b's message that the copy without the drop must give
expect='wide_rx: FAIL b: line_overrun from the reset, the search sees RESET.core_dp [12] wide cycles? later: '
expect="${expect}cnt_lock_loss pulsed 1 times, expected 0"

build() {
  name=$1
  source=$2
  echo "wide_rx: build $name"
  rm -rf "$out/$name"
  if verilator --binary --timing -j 4 --build-jobs 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -Wno-INITIALDLY -Wno-ZERODLY --timescale 1ns/1ps --top-module wide_rx_tb --Mdir "$out/$name" -o wide_rx_tb \
      -y "$source" +libext+.sv tests/link/link.vlt tests/link/wide_rx_tb.sv > "$out/build_$name.log" 2>&1; then
    pass "build $name"
  else
    grep -m 10 "%Error" "$out/build_$name.log"
    fail "build $name (see $out/build_$name.log)"
  fi
}

# Run the bench at one phase and judge its summary
run() {
  name=$1
  phase=$2
  log="$out/${name}_$phase.log"
  echo "wide_rx: run $name at core phase $phase ns"
  if [ ! -x "$out/$name/wide_rx_tb" ]; then
    summary="no binary"
    return 1
  fi
  "$out/$name/wide_rx_tb" "+core_phase=$phase" > "$log" 2>&1
  code=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
  bench_passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed.*/\1/p')
  bench_failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) failed.*/\1/p')
  summary="${summary:-no summary}, exit $code, see $log"
  [ "$code" -eq 0 ] && [ -n "$bench_passed" ] && [ "$bench_failed" = "0" ] && [ "$bench_passed" -gt 0 ]
}

# The unit as it is
build unit "$rtl"
for phase in $phases; do
  if run unit "$phase"; then
    pass "unit at $phase ns ($summary)"
  else
    grep "wide_rx: FAIL" "$log" 2> /dev/null | head -n 20
    fail "unit at $phase ns ($summary)"
  fi
done

# A copy without the two-cycle drop must fail case b
echo "wide_rx: copy of $rtl without the two-cycle drop"
rm -rf "$out/no_drop_guard_src"
mkdir -p "$out/no_drop_guard_src"
cp -r "$rtl" "$out/no_drop_guard_src/rtl"
if patch -p1 --forward --batch --no-backup-if-mismatch -d "$out/no_drop_guard_src" \
    -i "$root/tests/cases/wide_rx_no_drop_guard.patch" > "$out/patch.log" 2>&1; then
  build no_drop_guard "$out/no_drop_guard_src/rtl"
  for phase in $phases; do
    if run no_drop_guard "$phase"; then
      fail "no_drop_guard at $phase ns passed, the drop is not seen ($summary)"
    elif grep -E "$expect" "$log" > /dev/null; then
      pass "no_drop_guard at $phase ns fails case b as it must ($summary)"
      grep -E "$expect" "$log" | sed 's/^ *[0-9]* /  /'
    else
      grep "wide_rx: FAIL" "$log" 2> /dev/null | head -n 10
      fail "no_drop_guard at $phase ns without case b's message ($summary)"
    fi
  done
else
  cat "$out/patch.log"
  fail "the patch does not apply"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
