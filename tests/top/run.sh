#!/bin/sh
# Lint and smoke tests of the control units and the chip top
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$out"
cd "$root"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "top: pass $1"
}

fail() {
  failed=$((failed + 1))
  echo "top: FAIL $1"
}

# Kit models: standard cells, pads and SRAMs
set -- \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -y rtl +libext+.sv

# Lint the control units and the tops
# Count findings in these files only, because the kit's models and the other units report their own.
modules="fmx_spi fmx_regs fmx_clk_rst fmx_core fmx_chip"
pattern=$(echo "$modules" | sed 's/ /|/g')
for module in $modules; do
  echo "top: lint $module"
  log="$out/lint_$module.log"
  verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$module" \
    tests/top/lint.vlt "$@" "rtl/$module.sv" > "$log" 2>&1
  findings=$(grep -E "^%(Warning|Error)" "$log" | grep -E "rtl/($pattern)\.sv|^%Error" || true)
  if [ -z "$findings" ]; then
    pass "lint $module"
  else
    echo "$findings" | head -n 20
    fail "lint $module (see $log)"
  fi
done

# Run a Verilator testbench
run_bench() {
  name=$1
  shift
  echo "top: build $name"
  folder="$out/$name"
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
      --timescale 1ns/1ps --top-module "${name}_tb" --Mdir "$folder/obj" -o "$name" "$@" > "$folder/build.log" 2>&1; then
    grep -m 5 "%Error" "$folder/build.log"
    fail "$name build (see $folder/build.log)"
    return
  fi
  echo "top: run $name"
  "$folder/obj/$name" +verilator+quiet 2>&1 | grep -v 'Verilog \$finish' | tee "$folder/run.log"
  if tail -n 1 "$folder/run.log" | grep -q "^[0-9]* passed, 0 failed$"; then
    pass "$name"
  else
    fail "$name"
  fi
}

run_bench regs "$@" tests/top/regs_tb.sv rtl/fmx_regs.sv
run_bench smoke "$@" tests/top/smoke_tb.sv rtl/fmx_chip.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
