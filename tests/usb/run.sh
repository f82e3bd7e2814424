#!/bin/bash
# USB and GPIO unit tests
set -u
cd "$(dirname "$0")/../.."
out=build/usb
mkdir -p "$out"
cells="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# Take the RTL from another folder with USB_RTL, for a fault case
rtl="${USB_RTL:-rtl}"
echo "RTL from $rtl"
usb_rtl="$rtl/fmx_usb.sv $rtl/fmx_usb_rx.sv $rtl/fmx_usb_tx.sv $rtl/fmx_usb_pair.sv $rtl/fmx_usb_buffer.sv
         $rtl/fmx_usb_link_tx.sv $rtl/fmx_usb_link_rx.sv $rtl/fmx_usb_upstream.sv $rtl/fmx_usb_downstream.sv
         $rtl/fmx_sync.sv -v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v"
models="tests/usb/usb_model_pkg.sv tests/usb/usb_line_model.sv tests/usb/usb_host_model.sv
        tests/usb/usb_device_model.sv"
passed=0
failed=0

# Lint both units against the cell library, whose own warnings are waived
for top in fmx_usb fmx_gpio; do
  echo "lint $top"
  if verilator --lint-only -Wall --timescale 1ns/1ps tests/usb/cells.vlt --top-module "$top" $usb_rtl $rtl/fmx_gpio.sv \
       -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$out/lint_$top.log" 2>&1; then
    echo "PASS  lint $top"
    passed=$((passed + 1))
  else
    echo "FAIL  lint $top (see $out/lint_$top.log)"
    failed=$((failed + 1))
  fi
done

# Cases and their benches
declare -A runs=(
  [clean64]="usb64/Vusb_tb"
  [targeted8]="usb8/Vusb_tb +targeted"
  [loss64]="usb64/Vusb_tb +loss=30 +verilator+seed+7"
  [chiptimers]="usbchip/Vusb_tb"
  [directed64]="usb64/Vusb_tb +directed"
  [out_stall]="usb64/Vusb_tb +test=out_stall"
  [setup_meets_in]="usb64/Vusb_tb +test=setup_meets_in"
  [out_stall_queue]="usb64/Vusb_tb +test=out_stall_queue"
  [out_stall_other_setup]="usb64/Vusb_tb +test=out_stall_other_setup"
  [out_stall_two]="usb64/Vusb_tb +test=out_stall_two"
  [out_stall_own_setup]="usb64/Vusb_tb +test=out_stall_own_setup"
  [out_stall_fifth]="usb64/Vusb_tb +test=out_stall_fifth"
  [out_stall_two_devices]="usb64/Vusb_tb +test=out_stall_two_devices"
  [out_held]="usb64/Vusb_tb +test=out_held"
  [gpio]="gpio/Vgpio_tb"
)

# Keep only the cases named in USB_RUNS, if it is set
if [ -n "${USB_RUNS:-}" ]; then
  for name in $USB_RUNS; do
    if [ -z "${runs[$name]:-}" ]; then
      echo "FAIL  unknown run $name"
      failed=$((failed + 1))
    fi
  done
  for name in "${!runs[@]}"; do
    if [[ " $USB_RUNS " != *" $name "* ]]; then
      unset "runs[$name]"
    fi
  done
fi

# Build the benches that the cases use. A failed build leaves no binary, so that no older one runs.
build() {
  local name=$1
  shift
  if [[ " ${runs[*]} " != *" $name/"* ]]; then
    return 0
  fi
  echo "build $name"
  if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
       -Mdir "$out/$name" "$@" > "$out/build_$name.log" 2>&1; then
    echo "FAIL  build $name (see $out/build_$name.log)"
    failed=$((failed + 1))
    rm -f "$out/$name/Vusb_tb" "$out/$name/Vgpio_tb"
    return 1
  fi
}
build usb64 --top-module usb_tb -GEP0_SIZE=64 $models tests/usb/usb_tb.sv $usb_rtl
build usb8 --top-module usb_tb -GEP0_SIZE=8 -GMAX_PACKET=8 $models tests/usb/usb_tb.sv $usb_rtl
build usbchip --top-module usb_tb -GFAST_TIMERS=0 $models tests/usb/usb_tb.sv $usb_rtl
build gpio --top-module gpio_tb tests/usb/gpio_tb.sv $rtl/fmx_gpio.sv $rtl/fmx_sync.sv

# Run the cases, four at a time
for name in "${!runs[@]}"; do
  rm -f "$out/run_$name.log"
  set -- ${runs[$name]}
  if [ -x "$out/$1" ]; then
    echo "run $name"
    bin=$1
    shift
    "$out/$bin" "$@" > "$out/run_$name.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      sleep 1
    done
  fi
done
wait

# Collect the results
for name in "${!runs[@]}"; do
  log="$out/run_$name.log"
  echo "--- $name"
  if [ ! -f "$log" ] || ! grep -q "passed, .* failed" "$log"; then
    echo "FAIL  $name did not finish"
    failed=$((failed + 1))
    continue
  fi
  grep -E "^(PASS|FAIL)|^link:" "$log"
  p=$(grep -E "^[0-9]+ passed" "$log" | tail -1 | awk '{print $1}')
  f=$(grep -E "^[0-9]+ passed" "$log" | tail -1 | awk '{print $3}')
  passed=$((passed + p))
  failed=$((failed + f))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
