#!/usr/bin/env bash
# Scan flush of every chain of a stitched netlist
set -euo pipefail
cd "$(dirname "$0")/../.."
script_name=flush
source tests/gatesim/common.sh

usage="usage: run_flush.sh m2l_tile|m2l_top NETLIST CHAINS [TILE_NETLIST]"
level=${1:-}
netlist=${2:-}
chains=${3:-}
case $level in
  m2l_tile | m2l_top) ;;
  *) die "$usage" ;;
esac
[[ -n $netlist && -n $chains ]] || die "$usage"
[[ -f $netlist ]] || die "missing netlist $netlist"
[[ -f $chains ]] || die "missing chain file $chains"
say "chain file $chains"

out=${FLUSH_OUT:-$out_root/flush_$level}
mkdir -p "$out"
python3 tests/gatesim/flush_bench.py bench "$netlist" "$level" "$chains" "$out/flush_dut.svh" \
  || die "chain file or ports"

# The top's chains run through the tiles' chains, so the top needs the stitched tile of the same
# stage. Eight tile netlists make the run several times too long, and every instance is the same
# master, so by default the first instance keeps its netlist and the other seven become shift
# registers built from the tile's chain file (FLUSH_TILES=one). FLUSH_TILES=all keeps all eight
# and FLUSH_TILES=none models all eight.
netlists=("$netlist")
macros=()
models=()
if [[ $level == m2l_top ]]; then
  tile_netlist=${4:-build/m2l_tile/$(basename "$netlist")}
  [[ -f $tile_netlist ]] || die "missing tile netlist $tile_netlist"
  macros=(rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv)
  tiles=${FLUSH_TILES:-one}
  case $tiles in
    all) keep=all ;;
    one) keep=1 ;;
    none) keep=0 ;;
    *) die "FLUSH_TILES must be all, one or none, not $tiles" ;;
  esac
  say "top netlist $netlist, tile netlist $tile_netlist"
  if [[ $keep == all ]]; then
    netlists=("$tile_netlist" "$netlist")
  else
    tile_chains=${FLUSH_TILE_CHAINS:-$(dirname "$tile_netlist")/scan_chains.tsv}
    [[ -f $tile_chains ]] || die "missing tile chain file $tile_chains"
    say "tile chain file $tile_chains"
    python3 tests/gatesim/flush_bench.py tiles "$netlist" "$tile_netlist" "$tile_chains" "$keep" "$out" \
      || die "tile chain model"
    models=("$out/tile_chains_model.v")
    netlists=("$out/top_tiles_modelled.v")
    [[ $keep -eq 0 ]] || netlists=("$tile_netlist" "${netlists[@]}")
  fi
else
  say "tile netlist $netlist"
fi

build_models "$out/models" "${netlists[@]}"
compile_bench "$out" -I "$out" -s flush_tb "$out/models/cells.v" "${macros[@]}" "${models[@]}" "${inlined[@]}" \
  tests/gatesim/flush_tb.sv
say "shifting at 100 MHz with scan_en and test_mode high"
simulate "$out"

if grep -q '^FLUSH PASS$' "$out/sim.log"; then
  say "PASS $level $netlist"
else
  die "$level $netlist, see $out/sim.log"
fi
