#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/tracker/bench
mkdir -p "$build"

# four-state run, with the simulator named by tools/
if [ "${1:-}" = "four-state" ]; then
  : "${FOUR_STATE_SIM:?FOUR_STATE_SIM is not set}"
  grep -v "asap7sc7p5t" tests/tracker/tracker.f > "$build/files.f"
  $FOUR_STATE_SIM -f "$build/files.f" -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    --top tb_tracker > "$build/four_state.log" 2>&1 || true
  tail -n 5 "$build/four_state.log"
  grep -q "^BENCH PASS" "$build/four_state.log"
  exit
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module tb_tracker -f tests/tracker/tracker.f -Mdir "$build" -o tb
"$build/tb" +verilator+error+limit+50 "$@" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
