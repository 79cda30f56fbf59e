# Tile constraints, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Broadcast and moment feed
set feed_inputs [get_ports {der_* ctl_* mfd_*}]
set_input_delay {*}$clk_edge -max 600 $feed_inputs
set_input_delay {*}$clk_edge -min 0 $feed_inputs

# Drain
set_input_delay {*}$clk_edge -max 600 [get_ports drn_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports drn_ready]
set drain_outputs [get_ports {drn_data* drn_local* drn_valid}]
set_output_delay {*}$clk_edge -max 500 $drain_outputs
set_output_delay {*}$clk_edge -min 0 $drain_outputs

# Ring and tile number
set ring_inputs [get_ports {ring_in_* tile_id*}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Scan chains, chain 0 on clk and chain 1 on ring_clk
set_input_delay {*}$clk_edge -max 600 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$clk_edge -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[1]}]

# Resets
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
# The ring master drives ring_rst_n from its ring_clk domain like the ring inputs, so the pin
# is timed to ring_clk with their budget. Its synchronizer still releases the nodes on an edge.
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]

# The raw rst_n is asynchronous and reaches only the first stage of the reset synchronizer,
# so its paths are bounded in time instead of timed to clk.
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
