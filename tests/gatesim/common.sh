# Gate simulation helpers

out_root=${GATESIM_OUT:-build/gatesim}
time_limit=${GATESIM_TIMEOUT:-300}

say() {
  echo "$script_name: $*"
}

die() {
  echo "$script_name: FAIL $*" >&2
  exit 1
}

# Netlist of the latest stage of a level
latest_netlist() {
  local latest
  latest=$(ls build/"$1"/[0-9]*_*.v 2> /dev/null | sort -t / -k 3 -n | tail -n 1)
  [[ -n $latest ]] && echo "$latest"
}

# Liberty files of the typical corner, as the flow lists them
typical_libs() {
  make --no-print-directory -s -f Makefile -f <(printf 'gatesim_libs:\n\t@echo $(LIBS_TT)\n') gatesim_libs
}

# Build the cell models for the given netlists into $1, with copies of the netlists in which
# every cell is written out in place, because Icarus elaborates a module scope a cell otherwise
build_models() {
  local models=$1
  shift
  local libs
  libs=$(typical_libs) || die "could not read the library list from flow/platform.cfg"
  [[ -n $libs ]] || die "the library list is empty"
  say "building cell models from the TT Liberty files"
  # shellcheck disable=SC2086
  python3 tests/gatesim/cell_models.py "$models" --inline --libs $libs \
    --extern fakeram_256x64 fakeregfile_128x64 m2l_tile m2l_tile_chains --netlists "$@" || die "cell models"
  inlined=()
  local index
  for index in $(seq 0 $(($# - 1))); do
    inlined+=("$models/netlist_$index.v")
  done
}

# Compile with Icarus
compile_bench() {
  local out=$1
  shift
  say "compiling with Icarus, log $out/compile.log"
  local start=$SECONDS status=0
  timeout "$time_limit" iverilog -g2012 "$@" -o "$out/sim.vvp" > "$out/compile.log" 2>&1 || status=$?
  [[ $status -ne 124 ]] || die "compile timed out after $time_limit s"
  if [[ $status -ne 0 ]]; then
    tail -n 20 "$out/compile.log" >&2
    die "iverilog exit status $status, see $out/compile.log"
  fi
  say "compiled in $((SECONDS - start)) s"
}

# Simulate, passing the bench's lines on as they come
simulate() {
  local out=$1
  say "simulating, log $out/sim.log"
  local start=$SECONDS status=0
  timeout "$time_limit" stdbuf -oL vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log" || status=$?
  [[ $status -ne 124 ]] || die "simulation timed out after $time_limit s"
  [[ $status -eq 0 ]] || die "vvp exit status $status"
  say "simulated in $((SECONDS - start)) s"
}
