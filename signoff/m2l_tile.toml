include = "signoff/m2l_tile.limits.toml"
design = "designs/m2l_tile.json"

[files]
synth = "build/m2l_tile/1_synth.v"
odb = "build/m2l_tile/6_final.odb"
gds = "build/m2l_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/m2l_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/m2l_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized on both edges at its own level; only the ring output gate sees the raw ring_rst_n"

# The spine's SRAMs stand in the testbench's surrounding RTL
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
