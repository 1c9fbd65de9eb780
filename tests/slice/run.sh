#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD:-$root/build}/slice/bench"
cell_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
tests="random distance interleave conflict backpressure starve starve_row rewrite clear reset"

mkdir -p "$build"
cat > "$build/files.f" <<LIST
$root/rtl/ppe_pkg.sv
$root/rtl/ppe_clock_gate.sv
$root/rtl/ppe_sram_64x256.sv
$root/models/fakeram7_64x256.sv
$root/rtl/ppe_slice_queue.sv
$root/rtl/ppe_slice_bank.sv
$root/rtl/ppe_slice_drain.sv
$root/rtl/ppe_slice_result.sv
$root/rtl/ppe_slice.sv
$root/tests/slice/ppe_slice_tb.sv
LIST

verilator --binary --timing -j 4 -CFLAGS -O1 --output-split 20000 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module ppe_slice_tb -Mdir "$build/obj" -o ppe_slice_tb \
  -f "$build/files.f" "$cell_model" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; echo "BENCH FAIL (build)"; exit 1; }

failed=0
for test in $tests; do
  log="$build/$test.log"
  timeout 60 "$build/obj/ppe_slice_tb" "+test=$test" "+seed=${SEED:-1}" +verilator+rand+reset+2 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR\|BENCH FAIL" "$log"; then
    echo "pass $test $(grep FIGURE "$log" | tr '\n' ' ')"
  else
    echo "FAIL $test"
    grep -m 5 "ERROR" "$log" || tail -n 3 "$log"
    failed=1
  fi
done

# the four-state simulator command is set by tools/
if [ "${1:-}" = "four-state" ]; then
  : "${FOUR_STATE_SIM:?FOUR_STATE_SIM is not set}"
  log="$build/four_state.log"
  $FOUR_STATE_SIM -f "$build/files.f" -v "$cell_model" --top ppe_slice_tb +test=distance > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR\|BENCH FAIL" "$log"; then
    echo "pass four-state distance"
  else
    echo "FAIL four-state distance"
    tail -n 5 "$log"
    failed=1
  fi
fi

exit $failed
