#!/usr/bin/env bash
# Flow check fault runs: each flow check must fail, with its own message, on a placed tile
# database, an abstract or a constraint set that breaks its rule. Needs build/m2l_tile/5_place.odb.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/m2l_tile/faults
mkdir -p "$out"
passed=0
failed=0

# Run one check on a bad input and require a failure with the expected message
expect_fail() {
  local name=$1 message=$2
  shift 2
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "flow fault $name: NOT CAUGHT (the check passed)"
    failed=$((failed + 1))
  elif grep -q -- "$message" "$log"; then
    echo "flow fault $name: caught ($message)"
    passed=$((passed + 1))
  else
    echo "flow fault $name: FAILED OTHERWISE, no '$message' in $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

# Run one check on a good input and require a pass
expect_pass() {
  local name=$1
  shift
  local log=$out/$name.log
  if "$@" > "$log" 2>&1 && grep -q "PASS" "$log"; then
    echo "flow control $name: passed"
  else
    echo "flow control $name: FAILED on the good input, see $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

tile() {
  make --no-print-directory LEVEL=m2l_tile session "$@"
}

# Damaged databases, and a filled one
for fault in supply scan_enable pin_side slvt_share rvt_share band_wire filled; do
  if ! tile SCRIPT=tests/faults/damage.tcl FAULT=$fault FAULT_DB=$out/$fault.odb > "$out/$fault.damage.log" 2>&1; then
    echo "flow fault $fault: the damaged database could not be written"
    tail -n 5 "$out/$fault.damage.log"
    failed=$((failed + 1))
  fi
done

expect_fail supply "is unconnected" tile SCRIPT=scripts/check_supply.tcl CHECK_DB=$out/supply.odb
expect_fail scan_enable "SE is not driven" tile SCRIPT=scripts/check_floorplan.tcl CHECK_DB=$out/scan_enable.odb
expect_fail pin_side "port ring_in_valid is on the north edge" tile SCRIPT=scripts/check_floorplan.tcl CHECK_DB=$out/pin_side.odb

# A constraint that matches nothing, and an output left without a budget
grep -v -e 'drn_' -e 'drain_outputs' constraints/m2l_tile.func.sdc > $out/no_drain_budget.sdc
expect_fail unmatched_constraint "warnings or errors while reading" \
  tile SCRIPT=scripts/check_constraints.tcl CHECK_MODE=func CHECK_SETUP=1 \
  "CHECK_SDC=constraints/m2l_tile.func.sdc tests/faults/unmatched.sdc"
expect_fail unconstrained_endpoint "check_setup is not clean" \
  tile SCRIPT=scripts/check_constraints.tcl CHECK_MODE=func CHECK_SETUP=1 CHECK_SDC=$out/no_drain_budget.sdc

# Vt shares
expect_pass vt tile SCRIPT=scripts/check_vt.tcl
expect_fail slvt_share "SLVT share" tile SCRIPT=scripts/check_vt.tcl CHECK_DB=$out/slvt_share.odb
expect_fail rvt_share "RVT share" tile SCRIPT=scripts/check_vt.tcl CHECK_DB=$out/rvt_share.odb

# The band, against an abstract of the placed tile
lef=$out/band_open.lef
echo "flow faults: writing the tile abstract, log $out/band_open.log"
if ! tile SCRIPT=tests/faults/abstract.tcl ABSTRACT_LEF=$lef > "$out/band_open.log" 2>&1; then
  echo "flow fault band: the abstract could not be written"
  tail -n 5 "$out/band_open.log"
  failed=$((failed + 1))
fi
awk '$1 == "OBS" { obs = 1 } obs && $1 == "LAYER" { band = ($2 == "M6") } obs && band && $1 == "RECT" { $3 = 0 } { print }' \
  "$lef" > "$out/band_closed.lef"
expect_pass band tile SCRIPT=scripts/check_band.tcl CHECK_LEF=$lef
expect_fail band_wire "signal wire of net" tile SCRIPT=scripts/check_band.tcl CHECK_DB=$out/band_wire.odb CHECK_LEF=$lef
expect_fail band_closed "obstruction .* closes the band" tile SCRIPT=scripts/check_band.tcl CHECK_LEF=$out/band_closed.lef

# Filler and decap cells, which count as no logic
expect_pass filled_floorplan tile SCRIPT=scripts/check_floorplan.tcl CHECK_DB=$out/filled.odb
expect_pass filled_vt tile SCRIPT=scripts/check_vt.tcl CHECK_DB=$out/filled.odb
expect_pass filled_band tile SCRIPT=scripts/check_band.tcl CHECK_DB=$out/filled.odb CHECK_LEF=$lef

# A macro count that the floorplan does not have
expect_fail macro_count "macros, not the 1 of the floorplan" tile SCRIPT=scripts/check_macros.tcl CHECK_MACRO_COUNT=1

echo "flow faults: $passed caught, $failed not"
[[ $failed -eq 0 ]]
