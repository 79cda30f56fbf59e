#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the configuration (design.json) and an optional filter on the plusargs
config=${1:-design.json}
pattern=${2:-}
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Read sources and runs from the design entry
read_config() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$config" "$1"
}
sources="$(read_config '" ".join(d["files"])') rtl/macros/*.sv $(read_config '" ".join(d["bench"]["files"])')"
includes=$(read_config '" ".join("-I" + p for p in d["inc"] + d["bench"]["inc"])')
timescale=$(read_config 'd["bench"].get("timescale", "1ns/1ps")')
period=$(read_config 'd["clocks"][0]["period_ns"]')
mapfile -t runs < <(read_config '"\n".join(d["bench"]["plusargs"])')

# Build
echo "building m2l_tb in $build"
build_start=$(date +%s%N)
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale "$timescale" --top-module m2l_tb -Mdir "$build" -o m2l_tb \
  $includes $sources > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }
echo "build done in $(( ($(date +%s%N) - build_start) / 1000000 )) ms"

# Run each entry from the repository root
failed=0
total_ms=0
for args in "${runs[@]}"; do
  if [[ -n "$pattern" && "$args" != *"$pattern"* ]]; then
    continue
  fi
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/m2l_tb" $args "+period_ns=$period" > "$log" 2>&1 || true
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))
  # Verilator's own closing report lines start with "- "
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  grep '^FIGURE' "$log" | sed "s/^/  $name: /" || true
  if [[ "$verdict" == "BENCH PASS" ]]; then
    printf '%-28s %7d ms  PASS\n' "$name" "$ms"
  else
    failed=$((failed + 1))
    printf '%-28s %7d ms  FAIL  %s\n' "$name" "$ms" "$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log" || echo "$verdict")"
  fi
done

printf 'runs took %d ms in all, %d failed\n' "$total_ms" "$failed"
[[ $failed -eq 0 ]]
