#!/usr/bin/env bash
# Flat timing runs of the engine
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/flat_sta.sh [--tile DIR] [--top DIR] [--out DIR] [--estimate] [--sessions "ss:func ..."]

  --tile DIR    the tile's sign-off folder (FLAT_TILE_DIR, default build/signoff/m2l_tile)
  --top DIR     the top's sign-off folder (FLAT_TOP_DIR, default build/signoff/m2l_top)
  --out DIR     reports and summary (FLAT_OUT, default build/flatsta)
  --estimate    the placed netlists build/LEVEL/5_place.v with no SPEF and ideal clocks (FLAT_ESTIMATE=1)
  --sessions    corner:mode pairs (FLAT_SESSIONS, default "ss:func ss:shift ff:func ff:shift")

Single inputs can be named instead: FLAT_TILE_NETLIST, FLAT_TOP_NETLIST, FLAT_TILE_SPEF_SS,
FLAT_TILE_SPEF_FF, FLAT_TOP_SPEF_SS, FLAT_TOP_SPEF_FF, FLAT_SDC_FUNC, FLAT_SDC_SHIFT.
FLAT_CLOCKS=propagated|ideal, FLAT_ALIGN_MAX_PS (30) and FLAT_JOBS (2) set the rest.
EOF
}

tile_dir=${FLAT_TILE_DIR:-build/signoff/m2l_tile}
top_dir=${FLAT_TOP_DIR:-build/signoff/m2l_top}
out=${FLAT_OUT:-build/flatsta}
estimate=${FLAT_ESTIMATE:-0}
sessions=${FLAT_SESSIONS:-ss:func ss:shift ff:func ff:shift}
while [[ $# -gt 0 ]]; do
  case $1 in
    --tile) tile_dir=$2; shift 2 ;;
    --top) top_dir=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --estimate) estimate=1; shift ;;
    --sessions) sessions=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "flat sta: unknown argument $1"; exit 2 ;;
  esac
done

# Find the SPEF of a corner in a sign-off folder, the one file named after the corner
corner_spef() {
  local folder=$1/parasitics corner=$2
  local found=()
  for file in "$folder"/*.spef; do
    local name
    name=$(basename "$file")
    [[ -f $file && ${name,,} == $corner* ]] && found+=("$file")
  done
  if [[ ${#found[@]} -eq 1 ]]; then
    echo "${found[0]}"
  else
    [[ ${#found[@]} -gt 1 ]] && echo "flat sta: several $corner SPEF in $folder: ${found[*]}" >&2
    echo "$folder/${corner^^}.spef"
  fi
}

# Pick the inputs
if [[ $estimate == 1 ]]; then
  tile_netlist=${FLAT_TILE_NETLIST:-build/m2l_tile/5_place.v}
  top_netlist=${FLAT_TOP_NETLIST:-build/m2l_top/5_place.v}
  declare -A spef=([tile_ss]="" [tile_ff]="" [top_ss]="" [top_ff]="")
  clocks=${FLAT_CLOCKS:-ideal}
else
  tile_netlist=${FLAT_TILE_NETLIST:-$tile_dir/layout/final.v}
  top_netlist=${FLAT_TOP_NETLIST:-$top_dir/layout/final.v}
  declare -A spef=(
    [tile_ss]=${FLAT_TILE_SPEF_SS:-$(corner_spef "$tile_dir" ss)}
    [tile_ff]=${FLAT_TILE_SPEF_FF:-$(corner_spef "$tile_dir" ff)}
    [top_ss]=${FLAT_TOP_SPEF_SS:-$(corner_spef "$top_dir" ss)}
    [top_ff]=${FLAT_TOP_SPEF_FF:-$(corner_spef "$top_dir" ff)})
  clocks=${FLAT_CLOCKS:-propagated}
fi
if [[ $clocks != propagated && $clocks != ideal ]]; then
  echo "flat sta: FLAT_CLOCKS must be propagated or ideal, not $clocks"
  exit 2
fi
declare -A sdc=(
  [func]=${FLAT_SDC_FUNC:-constraints/m2l_top.func.sdc}
  [shift]=${FLAT_SDC_SHIFT:-constraints/m2l_top.shift.sdc})
tiles=$(grep -oE '^\s*m2l_tile\s+u_tile_[a-z0-9]+' rtl/m2l_top.sv | awk '{print $2}' | xargs)

# Take the library lists from the flow's platform settings
libs_ss=$(make -s --no-print-directory --eval 'flat_libs: ; @echo $(LIBS_SS) $(MACRO_LIBS)' flat_libs) || exit 1
libs_ff=$(make -s --no-print-directory --eval 'flat_libs: ; @echo $(LIBS_FF) $(MACRO_LIBS)' flat_libs) || exit 1

# Stop on a missing input
missing=()
[[ -n $tiles ]] || missing+=("tile instances in rtl/m2l_top.sv")
needed=("$tile_netlist" "$top_netlist")
for session in $sessions; do
  corner=${session%%:*}
  mode=${session#*:}
  if [[ $corner != ss && $corner != ff ]] || [[ -z ${sdc[$mode]+set} ]]; then
    echo "flat sta: unknown session $session"
    exit 2
  fi
  needed+=("${sdc[$mode]}")
  [[ $estimate == 1 ]] || needed+=("${spef[tile_$corner]}" "${spef[top_$corner]}")
  [[ $corner == ss ]] && needed+=($libs_ss) || needed+=($libs_ff)
done
for file in "${needed[@]}"; do
  [[ -f $file ]] || missing+=("$file")
done
if [[ ${#missing[@]} -gt 0 ]]; then
  printf 'flat sta: missing input %s\n' "${missing[@]}"
  echo "flat sta: FAIL, ${#missing[@]} inputs missing"
  exit 1
fi

mkdir -p "$out"
parallel=${FLAT_JOBS:-2}
threads=$(( ${THREADS:-4} / parallel ))
(( threads > 0 )) || threads=1
if [[ $estimate == 1 ]]; then
  echo "flat sta: ESTIMATE without SPEF, $clocks clocks"
fi
echo "flat sta: tiles $tiles"
echo "flat sta: $tile_netlist and $top_netlist, $clocks clocks, sessions $sessions"

# Run one session
run_session() {
  local corner=$1 mode=$2
  local dir=$out/${corner}_$mode
  local libs=$libs_ss
  [[ $corner == ff ]] && libs=$libs_ff
  rm -rf "$dir"
  mkdir -p "$dir"
  local start=$SECONDS
  echo "flat sta $corner/$mode: running, log $dir/sta.log"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SESSION_DIR=$dir FLAT_TILES="$tiles" \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_TILE_SPEF=${spef[tile_$corner]} FLAT_TOP_SPEF=${spef[top_$corner]} \
    FLAT_SDC=${sdc[$mode]} FLAT_LIBS="$libs" FLAT_CLOCKS=$clocks \
    FLAT_ALIGN_MAX_PS=${FLAT_ALIGN_MAX_PS:-30} \
    sta -no_init -no_splash -exit -threads "$threads" scripts/flat_sta.tcl > "$dir/sta.log" 2>&1
  echo "$?" > "$dir/exit_code"
  echo "flat sta $corner/$mode: finished in $((SECONDS - start)) s"
}

# Run the sessions, two at a time by default
for session in $sessions; do
  while (( $(jobs -rp | wc -l) >= parallel )); do
    wait -n
  done
  run_session "${session%%:*}" "${session#*:}" &
done
wait

# Collect the sessions' figures
figure() {
  awk -v key="$1" '$1 == key {print $2}' "$file" 2>/dev/null
}
summary=$out/summary.txt
failed=0
estimated=$estimate
{
  echo "Flat timing of m2l_top with ${tiles// /, }"
  echo "Netlists: $tile_netlist, $top_netlist"
  if [[ $estimate == 1 ]]; then
    echo "ESTIMATE: no SPEF, $clocks clocks. Not a sign-off result."
  else
    for corner in $(printf '%s\n' $sessions | cut -d: -f1 | sort -ru); do
      echo "Parasitics at $corner: ${spef[tile_$corner]} for each tile, ${spef[top_$corner]} for the top"
    done
    echo "Clocks: $clocks"
  fi
  echo
  printf '%-9s %-7s %-9s %-10s %-8s %-10s %s\n' session check wns_ps tns_ps failing unclocked result
} > "$summary"
for session in $sessions; do
  corner=${session%%:*}
  mode=${session#*:}
  dir=$out/${corner}_$mode
  file=$dir/summary.txt
  check=setup
  [[ $corner == ff ]] && check=hold
  result=$(awk '$1 == "result" {print $2}' "$file" 2>/dev/null)
  code=$(cat "$dir/exit_code" 2>/dev/null || echo none)
  if [[ -z $result || $code != 0 ]]; then
    result="STOPPED (exit $code, see $dir/sta.log)"
    failed=1
    tail -n 15 "$dir/sta.log"
  fi
  [[ $result == PASS || $result == ESTIMATE ]] || failed=1
  [[ $result == ESTIMATE ]] && estimated=1
  printf '%-9s %-7s %-9s %-10s %-8s %-10s %s\n' "$corner/$mode" "$check" "$(figure ${check}_wns_ps)" \
    "$(figure ${check}_tns_ps)" "$(figure ${check}_failing_endpoints)" "$(figure unclocked_registers)" \
    "$result" >> "$summary"
done
{
  echo "Unclocked registers are those that no rising clock edge reaches, such as the registers behind"
  echo "a clock gate whose SE is held at 1 in the shift mode. They are left untimed."
  echo
  echo "Worst path across each tile boundary (slack in ps, startpoint, endpoint)"
  for session in $sessions; do
    file=$out/${session%%:*}_${session#*:}/summary.txt
    awk -v session="${session/:/\/}" '$1 == "boundary" {printf "%-9s %-10s %-7s %s\n", session, $2, $3, substr($0, index($0, $4))}' "$file" 2>/dev/null
  done
  echo
  echo "Mean clk arrival at the registers (ps), and each tile's offset from the spine (limit ${FLAT_ALIGN_MAX_PS:-30} ps)"
  for session in $sessions; do
    file=$out/${session%%:*}_${session#*:}/summary.txt
    awk -v session="${session/:/\/}" '$1 == "clock_mean" {printf "%-9s %-10s %8s %6s registers %s\n", session, $2, $3, $5, ($6 == "offset" ? "offset " $7 : "")}
      $1 == "clock_alignment" {printf "%-9s %s\n", session, substr($0, index($0, $2))}' "$file" 2>/dev/null
  done
  echo
  for session in $sessions; do
    file=$out/${session%%:*}_${session#*:}/summary.txt
    awk -v session="${session/:/\/}" '$1 == "failure" {printf "%-9s FAIL %s\n", session, substr($0, 9)}' "$file" 2>/dev/null
  done
} >> "$summary"
cat "$summary"

if [[ $failed != 0 ]]; then
  echo "flat sta: FAIL, see $summary"
  exit 1
fi
if [[ $estimated == 1 ]]; then
  echo "flat sta: ESTIMATE only, no failure found; see $summary"
else
  echo "flat sta: PASS, see $summary"
fi
