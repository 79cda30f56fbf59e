#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
rm -f build/ci/*.verdict

# Run one named check, keep its log and write its verdict
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: running"
  if "$@" > "$log" 2>&1; then
    echo "PASS" > "build/ci/$name.verdict"
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
  else
    echo "FAIL" > "build/ci/$name.verdict"
    tail -n 40 "$log"
    echo "ci: $name: FAIL ($((SECONDS - start)) s), log $log"
  fi
}

# Function: model and cases, then bench, mutants and coverage at both levels side by side, 5 jobs each
function_lane() {
  check model python3 model/check_float.py
  check model_fault bash -c '! python3 model/check_float.py --fault'
  check cases bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'
  check function_top signoff run signoff/m2l_top.toml --only lock,design,bench,mutants,coverage -j 5 \
    --out build/ci/signoff_top_function &
  check function_tile signoff run signoff/m2l_tile.toml --only lock,design,bench,mutants,coverage -j 5 \
    --out build/ci/signoff_tile_function &
  wait
}

# The top reads views of the placed tile here, because routing the tile takes most of an hour
top_lane() {
  check synth_top make top-synth THREADS=2 VIEWS_STAGE=5_place
  check early_top signoff run signoff/m2l_top.toml --early build/m2l_top/1_synth.v -j 2 \
    --out build/ci/signoff_top_early
}

# Layout: the tile through placement with the flow checks, 4 threads, then the fault runs and
# both early runs side by side
layout_lane() {
  check flow_tile make ci-flow THREADS=4
  check flow_faults bash tests/flow_faults.sh &
  check early_tile signoff run signoff/m2l_tile.toml --early build/m2l_tile/5_place.odb -j 2 \
    --out build/ci/signoff_tile_early &
  top_lane &
  wait
}

function_lane &
function_pid=$!
layout_lane &
layout_pid=$!
wait $function_pid $layout_pid

# Summary
expected="model model_fault cases function_top function_tile flow_tile flow_faults early_tile synth_top early_top"
passed=0
failed=0
for name in $expected; do
  verdict=$(cat "build/ci/$name.verdict" 2>/dev/null || echo "MISSING")
  if [[ $verdict == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: $name: $verdict"
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
