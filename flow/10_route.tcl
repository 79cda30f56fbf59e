# Detailed routing

source flow/load.tcl
load_design $build/9_global_route.odb
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

save_stage 10_route
if {$violations > 0} {
  error "route: $violations routing violations remain, see $reports/10_route_drc.rpt"
}
