# Scan chain stitching

source flow/load.tcl
load_design $build/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {round($::env(SCAN_BIN_HEIGHT) * $dbu)}]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Place a port buffer inside the core, level with the port's pin
proc add_port_buffer {bterm name input output} {
  set core [$::block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  set inst [odb::dbInst_create $::block [$::db findMaster $::env(SCAN_PORT_BUFFER)] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Return the net behind a scan input's port buffer, adding the buffer if the port has none
proc port_input_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
    error "scan stitch: port $name already drives [$inst getName]"
  }
  regsub -all {[][]} $name _ base
  set inner [odb::dbNet_create $::block ${base}buffered]
  add_port_buffer $bterm ${base}buffer $net $inner
  return $inner
}

# Drive a scan output port from a net through a port buffer, in place of its tie cell
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set port_net [$bterm getNet]
  set driver ""
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} {
    error "scan stitch: port $name has no driver to take over"
  }
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  } elseif {[string match TIE* $master] && [llength [$port_net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    regsub -all {[][]} $name _ base
    add_port_buffer $bterm ${base}buffer $net $port_net
  } else {
    error "scan stitch: port $name is driven by [$driver getName] ($master), not a tie or port buffer"
  }
}

# Order flops in bands of rows, west to east in one band and back in the next
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $::bin}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Move a synchronizer's first stage off the end of a chain, so that nothing outside the
# synchronizer loads its output
proc keep_first_stage_inside {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $::env(SCAN_FIRST_STAGE) [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last == 0 && [string match $::env(SCAN_FIRST_STAGE) [[lindex $order 0] getName]]} {
    error "scan stitch: every flop of a chain is a synchronizer's first stage"
  }
  set flop [lindex $order $last]
  return [concat [lreplace $order $last $last] [list $flop]]
}

# Join a chain from a scan input net through the flops to an output port
proc stitch {index clock input_net flops output_port {through 0}} {
  set previous $input_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  drive_port $output_port $previous
  set length [expr {[llength $flops] + $through}]
  puts [format "scan stitch: chain %d on %s, %d flops here, %d in all, %s to %s" \
    $index $clock [llength $flops] $length [$input_net getName] $output_port]
  lappend ::chains [list $index $clock $length [lindex $flops end]]
}

# Sort the scan flops into clock domains
set scan_master $::env(SCAN_FLOP)
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
  puts "scan stitch: [llength $flops] flops on $clock"
}
set chains {}
source flow/6_scan_stitch_$level.tcl

# Record the chains for the flush simulation
set file [open $build/scan_chains.tsv w]
puts $file "chain\tclock\tscan_in\tscan_out\tlength\tinversions\tlast"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock length last
  puts $file "$index\t$clock\tscan_in\[$index\]\tscan_out\[$index\]\t$length\t$length\t[$last getName]"
}
close $file

# Check that no flop keeps its SI on its own D
foreach flops [dict values $domains] {
  foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq [[$flop findITerm D] getNet]} {
      error "scan stitch: [$flop getName] is in no chain"
    }
  }
}

# Legalize the port buffers
detailed_placement
check_placement -verbose
global_connect
save_stage 6_scan_stitch
