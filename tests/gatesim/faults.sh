#!/usr/bin/env bash
# Gate simulation fault runs
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${GATESIM_OUT:-build/gatesim}/faults
rm -rf "$out"
mkdir -p "$out"
caught=0
missed=0

# Run a check that must pass
expect_pass() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "gatesim baseline $name: passes"
  else
    echo "gatesim baseline $name: FAILED, see $out/$name.log"
    tail -n 5 "$out/$name.log"
    missed=$((missed + 1))
  fi
}

# Run a check on a bad input and require a failure with the expected message
expect_fail() {
  local name=$1 message=$2
  shift 2
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "gatesim fault $name: NOT CAUGHT (the check passed)"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$log"; then
    echo "gatesim fault $name: caught ($(grep -m 1 -- "$message" "$log"))"
    caught=$((caught + 1))
  else
    echo "gatesim fault $name: FAILED OTHERWISE, no '$message' in $log"
    tail -n 5 "$log"
    missed=$((missed + 1))
  fi
}

# Give each run its own output folder
flush() {
  local name=$1
  shift
  FLUSH_OUT=$out/$name bash tests/gatesim/run_flush.sh "$@"
}

# Small stitched netlists and their chain files
bash tests/gatesim/mini_chains.sh "$out/mini" || exit 1
mini=$out/mini
expect_pass mini_tile flush mini_tile m2l_tile "$mini/tile.v" "$mini/tile_chains.tsv"
for tiles in all one none; do
  expect_pass "mini_top_$tiles" env FLUSH_TILES=$tiles FLUSH_TILE_CHAINS="$mini/tile_chains.tsv" \
    FLUSH_OUT="$out/mini_top_$tiles" bash tests/gatesim/run_flush.sh m2l_top "$mini/top.v" "$mini/top_chains.tsv" \
    "$mini/tile.v"
done

# A flop skipped in the tile's clk chain
sed 's/\.SI(q1n)/.SI(q0n)/' "$mini/tile.v" > "$mini/tile_skipped.v"
expect_fail flush_skipped_flop "FLUSH FAIL" flush skipped m2l_tile "$mini/tile_skipped.v" "$mini/tile_chains.tsv"

# A chain file two flops too long, which keeps the parity
awk -F '\t' -v OFS='\t' '$1 == "0" { $5 += 2; $6 += 2 } { print }' "$mini/tile_chains.tsv" > "$mini/long_chains.tsv"
expect_fail flush_length "FLUSH FAIL" flush length m2l_tile "$mini/tile.v" "$mini/long_chains.tsv"

# An inversion count off by one
awk -F '\t' -v OFS='\t' '$1 == "1" { $6 -= 1 } { print }' "$mini/tile_chains.tsv" > "$mini/parity_chains.tsv"
expect_fail flush_parity "FLUSH FAIL" flush parity m2l_tile "$mini/tile.v" "$mini/parity_chains.tsv"

# The top's chain 1 bypassing tile t1, four flops short with the same parity
sed 's/\.SI(t1_out\[0\])/.SI(scan_in[1])/' "$mini/top.v" > "$mini/top_bypass.v"
for tiles in all one; do
  expect_fail "flush_tile_bypassed_$tiles" "FLUSH FAIL" env FLUSH_TILES=$tiles FLUSH_TILE_CHAINS="$mini/tile_chains.tsv" \
    FLUSH_OUT="$out/bypass_$tiles" bash tests/gatesim/run_flush.sh m2l_top "$mini/top_bypass.v" "$mini/top_chains.tsv" \
    "$mini/tile.v"
done

# A chain file line that does not parse, and a missing netlist
printf '0\tclk\tscan_in[0]\tscan_out[0]\tfour\t4\n' > "$mini/unparsed_chains.tsv"
expect_fail flush_unparsed "must be whole numbers" flush unparsed m2l_tile "$mini/tile.v" "$mini/unparsed_chains.tsv"
expect_fail flush_missing_netlist "missing netlist" flush missing m2l_tile "$mini/none.v" "$mini/tile_chains.tsv"

# The tile's drn_valid register without its reset. While the drain's synchronized rst_n is low
# the register now holds its value, so it keeps the X it starts with.
synth=build/m2l_tile/1_synth.v
python3 - "$synth" "$out/tile_no_reset.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
drain = re.search(r"^module \\m2l_tile_drain\S* \((?:.|\n)*?^endmodule", text, re.M)
if not drain or not re.search(r"^\s*input rst_n;", drain.group(0), re.M):
    sys.exit(f"no drain module with an rst_n input in {source}")
flop = re.search(r"(\w+ drn_valid_reg \(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)(\),\s*\.QN\()([^)]*)\)", drain.group(0))
if not flop:
    sys.exit(f"no drn_valid_reg in the drain module of {source}")
edited = flop.group(1) + f"rst_n ? {flop.group(2)} : ~{flop.group(4)}" + flop.group(3) + flop.group(4) + ")"
module = drain.group(0).replace(flop.group(0), edited)
open(target, "w").write(text.replace(drain.group(0), module))
print(f"drn_valid_reg: D {flop.group(2)} held while rst_n is low")
EOF
if [[ -f $out/tile_no_reset.v ]]; then
  expect_fail reset_removed "FAIL drn_valid" \
    env RESET_XCHECK_OUT="$out/reset_removed" bash tests/gatesim/run_reset_xcheck.sh m2l_tile "$out/tile_no_reset.v"
else
  echo "gatesim fault reset_removed: the edited netlist could not be written from $synth"
  missed=$((missed + 1))
fi

echo "gatesim faults: $caught caught, $missed not"
[[ $missed -eq 0 ]]
