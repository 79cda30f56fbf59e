# Clock tree

source flow/load.tcl
load_design $build/6_scan_stitch.odb
foreach sdc $::env(FLOW_SDC) {
  read_constraints $sdc
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(PLACE_SIGNAL_LAYERS) $::env(PLACE_LAYER_ADJUSTMENT)

# Estimate clock wires on the tree's own layer, because the platform's clock estimate is
# more than twice its resistance
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Build the trees, with the level's own structure around them
source flow/7_cts_$level.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min

global_connect
save_stage 7_cts
