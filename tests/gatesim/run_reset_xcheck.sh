#!/usr/bin/env bash
# Four-state reset check of a gate netlist
set -euo pipefail
cd "$(dirname "$0")/../.."
script_name=reset_xcheck
source tests/gatesim/common.sh

level=${1:-}
case $level in
  m2l_tile | m2l_top) ;;
  *) die "usage: run_reset_xcheck.sh m2l_tile|m2l_top [NETLIST [TILE_NETLIST]]" ;;
esac

# Pick the netlists, the latest stage unless given
netlist=${2:-$(latest_netlist "$level")} || die "no netlist under build/$level"
[[ -f $netlist ]] || die "missing netlist $netlist"
netlists=("$netlist")
define=()
macros=()
if [[ $level == m2l_top ]]; then
  tile_netlist=${3:-$(latest_netlist m2l_tile)} || die "no netlist under build/m2l_tile"
  [[ -f $tile_netlist ]] || die "missing tile netlist $tile_netlist"
  netlists=("$tile_netlist" "$netlist")
  define=(-DM2L_TOP)
  macros=(rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv)
  say "top netlist $netlist, tile netlist $tile_netlist"
else
  say "tile netlist $netlist"
fi

out=${RESET_XCHECK_OUT:-$out_root/reset_$level}
mkdir -p "$out"
build_models "$out/models" "${netlists[@]}"
compile_bench "$out" "${define[@]}" -s reset_xcheck_tb "$out/models/cells.v" "${macros[@]}" "${inlined[@]}" \
  tests/gatesim/reset_xcheck_tb.sv
simulate "$out"

if grep -q '^RESET XCHECK PASS$' "$out/sim.log"; then
  say "PASS $level $netlist"
else
  die "$level $netlist, see $out/sim.log"
fi
