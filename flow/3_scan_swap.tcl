# Scan flop swap

source flow/load.tcl
load_design $build/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_master [$db findMaster $::env(SCAN_FLOP)]
set inverter [$db findMaster $::env(SCAN_INVERTER)]
set enable [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_master eq "NULL" || $inverter eq "NULL" || $enable eq "NULL"} {
  error "scan swap: missing $::env(SCAN_FLOP), $::env(SCAN_INVERTER) or port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable getNet]

# Replace each flop by the scan flop under the same name. SDFH has only QN,
# so a flop with a true Q output gets an inverter behind it. SI joins D until
# the chains are stitched, which keeps the flop's function whatever SE is.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $::env(SCAN_FLOP_MASTERS) [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach term {CLK D Q QN} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} {
      dict set nets $term [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm D] connect [dict get $nets D]
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $enable_net
  if {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set buffer [odb::dbInst_create $block $inverter ${name}_q]
    [$buffer findITerm A] connect $inverted_net
    [$buffer findITerm Y] connect [dict get $nets Q]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    incr inverted
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "scan swap: $swapped flops to $::env(SCAN_FLOP), $inverted with an inverter on Q"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_FLOP_MASTERS) [[$inst getMaster] getName]]} {
    error "scan swap: [$inst getName] is still [[$inst getMaster] getName]"
  }
}

save_stage 3_scan_swap
