# Power grid

source flow/load.tcl
load_design $build/3_scan_swap.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/4_pdn_$level.tcl
pdngen

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/4_pdn_$net.rpt
}

save_stage 4_pdn
