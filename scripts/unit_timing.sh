#!/usr/bin/env bash
# Quick timing of one unit: synthesis with the flow's script and an SS timing report with an
# ideal clock, 30 ps of uncertainty, zero input and output budgets and no wires.
#
# unit_timing.sh MODULE FILE...
# Writes build/unit_timing/MODULE/{1_synth.v,timing.rpt} and prints the three worst endpoints.
set -euo pipefail
cd "$(dirname "$0")/.."

module=$1
shift
out=build/unit_timing/$module
mkdir -p "$out/reports" "$out/logs"

# Take the cell lists from the flow's settings
setting() {
  make --no-print-directory -s LEVEL=m2l_top -p -n 2>/dev/null | sed -n "s/^$1 := //p" | head -n 1
}
LIBS_SS=$(setting LIBS_SS)
MACRO_LIBS=$(setting MACRO_LIBS)
export LIBS_SS MACRO_LIBS
export DONT_USE FLOP_LIB TIE_HI TIE_LO
DONT_USE=$(setting DONT_USE)
FLOP_LIB=$(setting FLOP_LIB)
TIE_HI=$(setting TIE_HI)
TIE_LO=$(setting TIE_LO)
export LEVEL=$module BUILD_DIR=$out SYNTH_MACRO_LIBS=$MACRO_LIBS SYNTH_BLACKBOXES="" \
  SYNTH_KEEP_MODULES="" SYNTH_RTL="$*" SYNTH_ABC_VTS="LVT RVT" SYNTH_ABC_DELAY=${UNIT_ABC_DELAY:-800} \
  SYNTH_ABC_DRIVER=BUFx2_ASAP7_75t_L SYNTH_ABC_LOAD=3.9
if [[ -z $LIBS_SS ]]; then
  echo "unit_timing: no cell libraries from the flow settings" >&2
  exit 1
fi
yosys -c flow/1_synth.tcl > "$out/logs/synth.log" 2>&1 || { tail -n 20 "$out/logs/synth.log"; exit 1; }

cat > "$out/timing.tcl" <<EOT
foreach lib [list $LIBS_SS $MACRO_LIBS] {
  read_liberty \$lib
}
read_verilog $out/1_synth.v
link_design $module
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 30 [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout}
EOT
sta -no_init -no_splash -exit "$out/timing.tcl" > "$out/timing.log" 2>&1
grep -v '^Warning 1212' "$out/timing.log" > "$out/timing.rpt"
if ! grep -q 'slack' "$out/timing.rpt"; then
  echo "unit_timing: no timing report for $module" >&2
  exit 1
fi
grep -E "Chip area for top module" "$out/reports/1_synth_stat.rpt"
grep -E "^[^ ].*reg/D|^[^ ].*/(D|ENA|CE|A[0-9]*) " "$out/timing.rpt" | head -n 3
