# Top constraints, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation, wider on the SRAMs because their views are typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from the pins, so that the tester controls them
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n high while it shifts, so no reset reaches a register in this mode
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Ports of the compute clock
set clk_inputs [get_ports {mom_tdata* mom_tvalid mom_tlast rec_data* rec_valid loc_tready scan_en test_mode rst_n
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_edge -max 4000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set clk_outputs [get_ports {mom_tready rec_ready loc_tdata* loc_tvalid loc_tlast loc_tid* loc_tuser*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_edge -max 4000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# Ports of the ring clock
set ring_inputs [get_ports {ring_in_* scan_in[8] ring_rst_n}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Every crossing from clk to ring_clk goes through a two-flop synchronizer or a bus held
# stable by the four-phase handshake, so only its delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossings from ring_clk to clk are built the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
