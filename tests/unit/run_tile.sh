#!/usr/bin/env bash
# Tile unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_tile
mkdir -p "$build"

sources=(
  rtl/m2l_tile_pkg.sv
  rtl/m2l_sync.sv
  rtl/m2l_reset_sync.sv
  rtl/m2l_clock_gate.sv
  rtl/macros/ICGx1_ASAP7_75t_R.sv
  rtl/m2l_lane.sv
  rtl/m2l_moment_bank.sv
  rtl/m2l_local_bank.sv
  rtl/m2l_tile_schedule.sv
  rtl/m2l_tile_drain.sv
  rtl/m2l_ring_node.sv
  rtl/m2l_ring_clk_port.sv
  rtl/m2l_tile_registers.sv
  rtl/m2l_tile.sv
  tests/unit/tile_tb.sv
)

# Build one configuration from a given package file
# Function splitting stays off because Verilator 5.046 then loses the join state of a fork in
# split functions and the C++ does not compile.
build_tile() {
  local name=$1
  local package=$2
  echo "run_tile: building $name"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps -j 4 --build-jobs 4 -MAKEFLAGS OPT_FAST=-O0 --output-split-cfuncs 0 \
    --top-module tile_tb -Mdir "$build/$name" \
    "$package" "${sources[@]/#/$root/}" > "$build/$name.build.log" 2>&1 \
    || { tail -20 "$build/$name.build.log"; return 1; }
}

# Run and require a clean summary line
run_tile() {
  local name=$1
  shift
  echo "run_tile: running $name"
  "$build/$name/Vtile_tb" "$@" | tee "$build/$name.log"
  grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/$name.log"
}

status=0

build_tile lanes4 "$root/rtl/m2l_pkg.sv"
run_tile lanes4 || status=1

# Build LANES = 3 from a copy of the package, which splits two locals between lanes
mkdir -p "$build/package3"
sed 's/localparam int LANES = 4;/localparam int LANES = 3;/' "$root/rtl/m2l_pkg.sv" > "$build/package3/m2l_pkg.sv"
grep -q 'LANES = 3;' "$build/package3/m2l_pkg.sv"
build_tile lanes3 "$build/package3/m2l_pkg.sv"
run_tile lanes3 || status=1

# Overwrite an undrained local, which the tile's assertion must stop
echo "run_tile: running lanes4 with +overwrite"
if "$build/lanes4/Vtile_tb" +overwrite > "$build/overwrite.log" 2>&1; then
  echo "run_tile: FAIL overwrite run finished without the assertion"
  status=1
elif grep -q 'Assertion failed' "$build/overwrite.log"; then
  grep -m1 'Assertion failed' "$build/overwrite.log"
  echo "run_tile: overwrite caught by the assertion"
else
  tail -5 "$build/overwrite.log"
  echo "run_tile: FAIL overwrite run stopped for another reason"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "run_tile: PASS"
else
  echo "run_tile: FAIL"
fi
exit $status
