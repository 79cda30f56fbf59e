# Tile chains: chain 0 on clk, chain 1 on ring_clk

set chain_clocks {0 clk 1 ring_clk}
foreach {index clock} $chain_clocks {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no flops on $clock"
  }
  set order [keep_first_stage_inside [serpentine [dict get $domains $clock]]]
  stitch $index $clock [port_input_net "scan_in\[$index\]"] $order "scan_out\[$index\]"
}
if {[dict size $domains] != [llength $chain_clocks] / 2} {
  error "scan stitch: flops on [dict keys $domains], expected clk and ring_clk only"
}
