#!/usr/bin/env bash
# Derivative unit test: builds the testbench with Verilator and compares every derivative in
# every copy with the reference model's cases.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_derivative
mkdir -p "$build"

sources=(
  rtl/m2l_pkg.sv
  rtl/macros/fakeregfile_128x64.sv
  rtl/m2l_regfile_128x64.sv
  rtl/m2l_seed_table.sv
  rtl/m2l_seed.sv
  rtl/m2l_recurrence_context.sv
  rtl/m2l_recurrence_issue.sv
  rtl/m2l_recurrence_params.sv
  rtl/m2l_recurrence_operands.sv
  rtl/m2l_recurrence_datapath.sv
  rtl/m2l_recurrence.sv
  rtl/m2l_derivative_copies.sv
  rtl/m2l_derivative_unit.sv
  tests/unit/derivative_unit_tb.sv
)

echo "run_derivative_unit: building"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps -j 4 --build-jobs 4 -MAKEFLAGS OPT_FAST=-O1 \
  --top-module derivative_unit_tb -Mdir "$build/obj" \
  "${sources[@]/#/$root/}" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

echo "run_derivative_unit: running"
cd "$root"
status=0
"$build/obj/Vderivative_unit_tb" | tee "$build/run.log"
if ! grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/run.log" || grep -q 'Assertion failed' "$build/run.log"; then
  status=1
fi

# A slot_free pulse with no slot held must be stopped by the unit's own assertion
echo "run_derivative_unit: running with +early_free"
if "$build/obj/Vderivative_unit_tb" +early_free > "$build/early_free.log" 2>&1; then
  echo "run_derivative_unit: FAIL early slot_free finished without the assertion"
  status=1
elif grep -q 'Assertion failed.*slot_free with no slot held' "$build/early_free.log"; then
  grep -m1 'Assertion failed' "$build/early_free.log"
  echo "run_derivative_unit: early slot_free caught by the assertion"
else
  tail -5 "$build/early_free.log"
  echo "run_derivative_unit: FAIL early slot_free stopped for another reason"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "run_derivative_unit: PASS"
else
  echo "run_derivative_unit: FAIL"
fi
exit $status
