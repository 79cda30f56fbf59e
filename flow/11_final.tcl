# Fill and final database

source flow/load.tcl
load_design $build/10_route.odb

# Fill every gap in the rows, which the layout rules need
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage 11_final
write_def $build/11_final.def
