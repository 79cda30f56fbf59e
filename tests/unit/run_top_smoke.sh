#!/bin/bash
# Build and run the top smoke test
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit_top/smoke
mkdir -p "$out"

echo "building the top smoke test in $out"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --threads 1 -Wno-fatal --Mdir "$out" -o top_smoke_tb \
  --top-module top_smoke_tb \
  $(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') rtl/macros/*.sv \
  tests/unit/top_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

echo "running the top smoke test $*"
"$out/top_smoke_tb" "$@" | tee "$out/run.log"
grep -q '^SMOKE PASS' "$out/run.log"
