# Timing repair after the clock tree

source flow/load.tcl
load_design $build/7_cts.odb

# Port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(PLACE_SIGNAL_LAYERS) $::env(PLACE_LAYER_ADJUSTMENT)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup first, then hold with a margin for the extracted wires
repair_timing -setup -repair_tns $::env(PLACE_TNS_PERCENT) -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

global_connect
save_stage 8_repair
