# Extracted parasitics of the final layout

source flow/load.tcl
load_design $build/$::env(SPEF_STAGE).odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(SPEF_STAGE).spef
