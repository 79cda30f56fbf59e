include = ["signoff/m2l_top.limits.toml", "signoff/m2l_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/m2l_top/1_synth.v"
odb = "build/m2l_top_vt/vt_recover.odb"
gds = "build/m2l_top_vt/vt_recover.gds"

# The recovery swaps cells between flavors of one cell on the closed layout, and nothing else
[frozen]
start = "build/m2l_top/13_eco_swap.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# No more power than the closed top's 208.778 mW, its power_mw in runs/signoff.csv (m2l_top-route-09)
[[goal]]
figure = "power_mw"
max = 208.778

[[mode]]
name = "func"
sdc = ["constraints/m2l_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/m2l_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The recovered tile
[[macro]]
name = "m2l_tile"
lef = "build/m2l_tile_vt/views/m2l_tile.lef"
gds = "build/m2l_tile_vt/vt_recover.gds"
lib = { slow = "build/m2l_tile_vt/views/m2l_tile_ss.lib", fast = "build/m2l_tile_vt/views/m2l_tile_ff.lib", typical = "build/m2l_tile_vt/views/m2l_tile_tt.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile_*.rst_n"]
modes = ["func"]
reason = "each tile synchronizes rst_n on both edges itself, and the tile's own sign-off run checks that scheme"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["port_open_q_reg"]
modes = ["func"]
reason = "the port gate register samples rst_n as a timed input, because a word, record or local transfers only at an edge at which rst_n is high and the logic behind the ports must know whether it was; a source that runs on through a compute reset asserts rst_n from a register on clk (integration notes, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is synchronized on both edges at this level; besides the synchronizer only the port gate register and the gates of mom_tready, rec_ready and loc_tvalid see the raw pin; ring_rst_n is a ring_clk input with the ring ports' budget"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_clk_port.ack_reg", "u_ring_node.req_reg"]
reason = "the ring's four-phase handshake: req crosses to clk and ack back to ring_clk, each through m2l_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_clk_port.ack_rdata[*]_reg"]
to = ["u_ring_node.out_data[*]_reg"]
reason = "read data stays in ack_rdata while ack is high, and the node loads it only after its synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_address[*]_reg"]
to = ["u_ring_clk_port.ack_rdata[*]_reg"]
reason = "the address register holds still while req is high, and the clk side loads ack_rdata only on an access, which follows from its synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write_reg", "u_ring_node.req_address[*]_reg", "u_ring_node.req_wdata[*]_reg"]
to = ["u_top_registers.hold_reg"]
reason = "a configuration write: the write bit, address and data hold still while req is high, and the clk side writes HOLD only on an access, which follows from its synchronized req"
