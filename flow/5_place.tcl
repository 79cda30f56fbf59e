# Placement

source flow/load.tcl
load_design $build/4_pdn.odb
foreach sdc $::env(FLOW_SDC) {
  read_constraints $sdc
}
check_constraints_clean 5_place
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(PLACE_SIGNAL_LAYERS) $::env(PLACE_LAYER_ADJUSTMENT)

# Give each tie load its own tie cell
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# Buffer the ports
buffer_ports -inputs -outputs

# Place globally, driven by timing
puts "place: global placement"
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
estimate_parasitics -placement
report_worst_slack -max

# Drop the floorplan's regions, which guide global placement only, so that repair buffers
# can stay beside the cells they serve
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fanout, then setup
puts "place: repair"
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(PLACE_TNS_PERCENT)

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Join the supply pins of the cells that repair added
global_connect

save_stage 5_place
