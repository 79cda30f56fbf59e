include = "signoff/m2l_top.limits.toml"
design = "design.json"

[files]
synth = "build/m2l_top/1_synth.v"
odb = "build/m2l_top/11_final.odb"
gds = "build/m2l_top/11_final.gds"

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

[[macro]]
name = "m2l_tile"
lef = "build/m2l_tile/views/m2l_tile.lef"
gds = "build/m2l_tile/11_final.gds"
lib = { slow = "build/m2l_tile/views/m2l_tile_ss.lib", fast = "build/m2l_tile/views/m2l_tile_ff.lib", typical = "build/m2l_tile/views/m2l_tile_tt.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is synchronized on both edges at this level, and only the port gates of mom_tready, rec_ready and loc_tvalid see the raw pin; ring_rst_n is a ring_clk input with the ring ports' budget"
