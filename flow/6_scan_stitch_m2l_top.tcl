# Top chains: chain t runs through tile t's chain 0 and then one stripe of the spine's clk
# flops, chain 8 through every tile's chain 1 and then the spine's ring_clk flops

# Read the tile's chain lengths
set tile_lengths {}
set file [open $::env(TILE_DIR)/scan_chains.tsv r]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] index clock scan_in scan_out length
  dict set tile_lengths $index $length
}
close $file

# Return the net on a tile's scan output pin, making one if the pin is open
proc tile_scan_net {tile index} {
  set inst [$::block findInst $tile]
  if {$inst eq "NULL"} {
    error "scan stitch: no tile $tile"
  }
  set pin [$inst findITerm "scan_out\[$index\]"]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${tile}_scan_out_$index]
    $pin connect $net
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      error "scan stitch: $tile/scan_out\[$index\] already drives [[$load getInst] getName]"
    }
  }
  return $net
}

# Split the spine's clk flops into eight stripes along the spine, south to north
set tiles {u_tile_n0 u_tile_n1 u_tile_n2 u_tile_n3 u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3}
set stripes [expr {[llength $tiles]}]
set keyed {}
foreach flop [dict get $domains clk] {
  lassign [$flop getLocation] x y
  lappend keyed [list $y $flop]
}
set sorted [lsort -integer -index 0 $keyed]
set per_stripe [expr {int(ceil([llength $sorted] / double($stripes)))}]

# South tiles take the southern stripes, north tiles the northern ones
set stripe_of {u_tile_s0 0 u_tile_s1 1 u_tile_s2 2 u_tile_s3 3 u_tile_n0 4 u_tile_n1 5 u_tile_n2 6 u_tile_n3 7}
foreach tile $tiles {
  set index [lsearch $tiles $tile]
  set stripe [dict get $stripe_of $tile]
  set members {}
  foreach item [lrange $sorted [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]] {
    lappend members [list [lindex [[lindex $item 1] getLocation] 0] [lindex $item 1]]
  }
  set order {}
  foreach item [lsort -integer -index 0 $members] {
    lappend order [lindex $item 1]
  }
  set order [keep_first_stage_inside $order]
  stitch $index clk [tile_scan_net $tile 0] $order "scan_out\[$index\]" [dict get $tile_lengths 0]
}

# Chain 8 leaves the last tile of the ring and crosses the spine's ring_clk flops
set order [keep_first_stage_inside [serpentine [dict get $domains ring_clk]]]
stitch 8 ring_clk [tile_scan_net [lindex $tiles end] 1] $order "scan_out\[8\]" \
  [expr {[llength $tiles] * [dict get $tile_lengths 1]}]
if {[dict size $domains] != 2} {
  error "scan stitch: flops on [dict keys $domains], expected clk and ring_clk only"
}
