include = "signoff/m2l_tile.limits.toml"
design = "designs/m2l_tile.json"

[files]
synth = "build/m2l_tile/1_synth.v"
odb = "build/m2l_tile_vt/vt_recover.odb"
gds = "build/m2l_tile_vt/vt_recover.gds"

# The recovery swaps cells between flavors of one cell on the closed layout, and nothing else
[frozen]
start = "build/m2l_tile/11_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]

# No more power than the closed tile's 14.5545 mW, its power_mw in runs/signoff.csv (m2l_tile-route-06)
[[goal]]
figure = "power_mw"
max = 14.5545

[[mode]]
name = "func"
sdc = ["constraints/m2l_tile.func.sdc", "constraints/m2l_tile.clock_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/m2l_tile.shift.sdc", "constraints/m2l_tile.clock_drivers.sdc"]

# Port budgets of the tile, from the top's floorplan and its spine registers
[[timing.port]]
name = "der_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "mfd_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "drn_ready"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "drn_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tile_id*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is synchronized on both edges at this level, and only the port gates see the raw pin; ring_rst_n is a ring_clk input with the ring ports' budget"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_port.ack_reg", "u_node.req_reg"]
reason = "the ring's four-phase handshake: req crosses to clk and ack back to ring_clk, each through m2l_sync"

[[crossing]]
scheme = "qualified"
from = ["u_clk_port.ack_rdata[*]_reg"]
to = ["u_node.out_data[*]_reg"]
reason = "read data stays in ack_rdata while ack is high, and the node loads it only after its synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["u_node.req_address[*]_reg"]
to = ["u_clk_port.ack_rdata[*]_reg"]
reason = "the address register holds still while req is high, and the clk side loads ack_rdata only on an access, which follows from its synchronized req"

# The spine's SRAMs stand in the testbench's surrounding RTL
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
