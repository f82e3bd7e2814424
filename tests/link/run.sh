#!/bin/sh
# Lint and loopback tests of the link units
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${LINK_OUT:-$root/build/link}"
rtl="${LINK_RTL:-rtl}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$out"
cd "$root"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "link: pass $1"
}

fail() {
  failed=$((failed + 1))
  echo "link: FAIL $1"
}

# Kit models for the wrappers
set -- \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -y "$rtl" +libext+.sv

# Lint each unit with everything it instantiates
units="fmx_mux fmx_demux fmx_ilv fmx_ilv_addr fmx_ilv_track fmx_wide_tx fmx_wide_rx fmx_ret_tx fmx_ret_rx
fmx_event_cross fmx_mailbox"
for unit in $units; do
  echo "link: lint $unit"
  log="$out/lint_$unit.log"
  if verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps --top-module "$unit" \
      tests/link/link.vlt "$@" "$rtl/$unit.sv" > "$log" 2>&1; then
    pass "lint $unit"
  else
    grep -E "^%(Warning|Error)" "$log" | head -n 10
    fail "lint $unit (see $log)"
  fi
done

# Build the loopback bench with codec stand-ins and with the codec partition
build_bench() {
  name=$1
  shift
  echo "link: build $name"
  if verilator --binary --timing -j 4 --build-jobs 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --top-module link_tb --Mdir "$out/$name" -o link_tb "$@" tests/link/link.vlt \
      tests/link/link_tb.sv > "$out/build_$name.log" 2>&1; then
    pass "build $name"
  else
    grep -m 10 "%Error" "$out/build_$name.log"
    fail "build $name (see $out/build_$name.log)"
  fi
}

build_bench standin "$@"
build_bench codec -DLINK_REAL_FEC -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$@"

run_bench() {
  name=$1
  build=$2
  shift 2
  echo "link: run $name"
  log="$out/$name.log"
  if [ -x "$out/$build/link_tb" ]; then
    "$out/$build/link_tb" "$@" > "$log" 2>&1
    grep -E "link: (pass|FAIL)|ERROR" "$log" | head -n 40
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
    bench_passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed.*/\1/p')
    bench_failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) failed.*/\1/p')
    if [ -n "$summary" ] && [ "$bench_failed" = "0" ] && [ "$bench_passed" -gt 0 ]; then
      pass "$name ($summary)"
    else
      fail "$name (${summary:-no summary}, see $log)"
    fi
  else
    fail "$name (no binary)"
  fi
}

run_bench loopback standin +capture="$out/tx_line.hex"
run_bench loopback_fast_rx standin +core_rx_half=3.4 +verilator+seed+7
run_bench loopback_slow_tx standin +core_tx_half=4.7 +verilator+seed+11
run_bench loopback_short_resets standin +reset_us=0.012 +verilator+seed+5
run_bench loopback_codec codec +capture="$out/tx_line_codec.hex"

# Session stress of the interleaver: random stopped wide clock and resets in both roles
echo "link: build ilv_stress"
if verilator --binary --timing -j 4 --build-jobs 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module ilv_stress_tb --Mdir "$out/ilv_stress" -o ilv_stress_tb "$@" \
    tests/link/link.vlt tests/link/ilv_stress_tb.sv > "$out/build_ilv_stress.log" 2>&1; then
  pass "build ilv_stress"
else
  grep -m 10 "%Error" "$out/build_ilv_stress.log"
  fail "build ilv_stress (see $out/build_ilv_stress.log)"
fi

# Each case is role, core half period in ns and seed
for case in tx:2.2:11 tx:4.237:12 rx:2.2:12 rx:4.237:11; do
  role=${case%%:*}
  rest=${case#*:}
  half=${rest%%:*}
  seed=${rest#*:}
  name="ilv_stress_${role}_${half}_${seed}"
  log="$out/$name.log"
  echo "link: run $name"
  if [ ! -x "$out/ilv_stress/ilv_stress_tb" ]; then
    fail "$name (no binary)"
    continue
  fi
  "$out/ilv_stress/ilv_stress_tb" "+$role" "+core_half=$half" "+seed=$seed" +events=120 > "$log" 2>&1
  code=$?
  grep -m 5 "ERROR" "$log"
  summary=$(grep -E "^stress: [0-9]+ reads" "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && grep -q "^STRESS PASS" "$log"; then
    pass "$name (${summary#stress: })"
  else
    fail "$name (${summary:-no summary}, exit $code, see $log)"
  fi
done

# Check the captured line against the reference model
for capture in tx_line tx_line_codec; do
  echo "link: model check of $capture"
  if python3 tests/link/check_line.py "$out/$capture.hex"; then
    pass "$capture against the model"
  else
    fail "$capture against the model"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
