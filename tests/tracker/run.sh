#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/tracker/bench
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module tb_tracker -f tests/tracker/tracker.f -Mdir "$build" -o tb
"$build/tb" +verilator+error+limit+50 > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^tracker bench passed" "$build/run.log"
