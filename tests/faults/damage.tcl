# Write a damaged copy of a placed database for the flow check fault runs
#
# FAULT names the damage and FAULT_DB the copy to write. Each damage breaks one rule that a
# flow check holds the design to.

source flow/load.tcl
load_design $build/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The first placed instance of a master that matches a pattern
proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "damage: no instance of $pattern"
}

# Swap logic cells of some flavours to another until a share of them has moved
proc swap_flavour {from to share} {
  set db [ord::get_db]
  set cells {}
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr logic
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour] && $flavour in $from} {
      set master [$db findMaster $stem$to]
      if {$master ne "NULL"} {
        lappend cells $inst $master
      }
    }
  }
  set goal [expr {round($share * $logic)}]
  set swapped 0
  foreach {inst master} $cells {
    if {$swapped >= $goal} {
      break
    }
    if {[$inst swapMaster $master]} {
      incr swapped
    }
  }
  if {$swapped < $goal} {
    error "damage: only $swapped of $goal cells could be swapped to $to"
  }
  puts "damage: $swapped of $logic logic cells swapped from [join $from {, }] to $to"
}

switch $::env(FAULT) {
  supply {
    # A standard cell whose VDD pin is left off the supply net
    set inst [first_inst {NAND2x1_ASAP7_75t_*}]
    [$inst findITerm VDD] disconnect
    puts "damage: [$inst getName]/VDD disconnected"
  }
  scan_enable {
    # A scan flop whose scan enable is cut from the port
    set inst [first_inst $::env(SCAN_FLOP)]
    [$inst findITerm SE] disconnect
    puts "damage: [$inst getName]/SE disconnected"
  }
  pin_side {
    # A ring input moved from the west edge to the north edge
    set bterm [$block findBTerm ring_in_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set die [$block getDieArea]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
    $bpin setPlacementStatus PLACED
    puts "damage: ring_in_valid moved to the north edge"
  }
  slvt_share {
    # Two in five logic cells swapped to SLVT
    swap_flavour {L R} SL 0.40
  }
  rvt_share {
    # Two in five logic cells swapped from RVT to LVT
    swap_flavour R L 0.40
  }
  band_wire {
    # A net routed on M6 through the band, with a via from M5
    set tech [ord::get_db_tech]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        break
      }
    }
    set y [lindex [[$block findTrackGrid [$tech findLayer M6]] getGridY] 100]
    set x [expr {[[$block getDieArea] xMin] + 20 * $dbu}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M5] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia VIA56]
    $encoder addPoint [expr {$x + 5 * $dbu}] $y
    $encoder end
    puts "damage: [$net getName] routed on M6 at y = [expr {$y / double($dbu)}] um"
  }
  filled {
    # No fault: the rows filled with decap and filler cells, as after routing. Each Vt
    # implant needs fillers of its own flavour.
    set fillers {}
    foreach flavour {L R SL} {
      foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
      }
    }
    filler_placement $fillers
    global_connect
    puts "damage: rows filled"
  }
  default {
    error "damage: unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
