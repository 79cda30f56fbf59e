{
 "top": "m2l_tile",
 "files": [
  "rtl/m2l_pkg.sv",
  "rtl/m2l_tile_pkg.sv",
  "rtl/m2l_clock_gate.sv",
  "rtl/m2l_lane.sv",
  "rtl/m2l_local_bank.sv",
  "rtl/m2l_moment_bank.sv",
  "rtl/m2l_reset_sync.sv",
  "rtl/m2l_ring_clk_port.sv",
  "rtl/m2l_ring_node.sv",
  "rtl/m2l_sync.sv",
  "rtl/m2l_tile.sv",
  "rtl/m2l_tile_drain.sv",
  "rtl/m2l_tile_registers.sv",
  "rtl/m2l_tile_schedule.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "m2l_tb",
  "files": [
   "rtl/m2l_broadcast.sv",
   "rtl/m2l_derivative_copies.sv",
   "rtl/m2l_derivative_unit.sv",
   "rtl/m2l_drain_merge.sv",
   "rtl/m2l_moment_feeder.sv",
   "rtl/m2l_ram_256x64.sv",
   "rtl/m2l_recurrence.sv",
   "rtl/m2l_recurrence_context.sv",
   "rtl/m2l_recurrence_datapath.sv",
   "rtl/m2l_recurrence_issue.sv",
   "rtl/m2l_recurrence_operands.sv",
   "rtl/m2l_recurrence_params.sv",
   "rtl/m2l_regfile_128x64.sv",
   "rtl/m2l_seed.sv",
   "rtl/m2l_seed_table.sv",
   "rtl/m2l_sequencer.sv",
   "rtl/m2l_top.sv",
   "rtl/m2l_top_registers.sv",
   "tb/m2l_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=3",
   "+test=reset_compute +seed=2",
   "+test=reset_ring",
   "+test=single,none_slots",
   "+test=bound",
   "+test=table_swap,swap_pace +seed=5",
   "+test=holdoff +seed=4",
   "+test=ring",
   "+test=paced +seed=6",
   "+test=reset_pulse,reset_cut +seed=7"
  ],
  "instance": "dut.u_tile_n0"
 },
 "spec": "doc/specification.rst",
 "model": "model/m2l_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/m2l_tile.cfg",
  "sdc": [
   "constraints/m2l_tile.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
