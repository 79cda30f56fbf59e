# Top constraints, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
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

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Moment stream
set moment_inputs [get_ports {mom_tdata* mom_tvalid mom_tlast}]
set_input_delay {*}$clk_edge -max 450 $moment_inputs
set_input_delay {*}$clk_edge -min 0 $moment_inputs
set_output_delay {*}$clk_edge -max 450 [get_ports mom_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports mom_tready]

# Interaction link
set link_inputs [get_ports {rec_data* rec_valid}]
set_input_delay {*}$clk_edge -max 400 $link_inputs
set_input_delay {*}$clk_edge -min 0 $link_inputs
set_output_delay {*}$clk_edge -max 400 [get_ports rec_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports rec_ready]

# Local stream
set_input_delay {*}$clk_edge -max 500 [get_ports loc_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports loc_tready]
set local_outputs [get_ports {loc_tdata* loc_tvalid loc_tlast loc_tid* loc_tuser*}]
set_output_delay {*}$clk_edge -max 500 $local_outputs
set_output_delay {*}$clk_edge -min 0 $local_outputs

# Configuration ring
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Scan chains 0 to 7 on clk, chain 8 on ring_clk
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_edge -max 400 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_input_delay {*}$ring_edge -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_edge -max 400 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_output_delay {*}$ring_edge -max 400 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# Resets
# The raw rst_n counts from the clock's edge at the pin, not from the registers' mean arrival,
# because its paths are bounded with the tree's latency left out (see below).
set_input_delay -clock clk 0 [get_ports rst_n]
# The ring master drives ring_rst_n from its ring_clk domain like the ring inputs, so the pin
# is timed to ring_clk with their budget. Its synchronizer still releases the nodes on an edge.
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]

# The raw rst_n is asynchronous. It reaches the first stage of each reset synchronizer, here
# and in the tiles, the port gate register and the gates beside mom_tready, rec_ready and
# loc_tvalid, so all its paths are bounded in time instead of timed to clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The raw rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Every crossing from clk to ring_clk goes through a two-flop synchronizer or a bus held
# stable by the four-phase handshake, so only its delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossings from ring_clk to clk are built the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
