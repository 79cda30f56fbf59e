# Global routing

source flow/load.tcl
load_design $build/8_repair.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)

# Route, and stop on overflow
pin_access
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics, then legalize and route the changed nets again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(PLACE_TNS_PERCENT) -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_timing.rpt
check_placement -verbose

# Report the slack that detailed routing starts from
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
save_stage 9_global_route
