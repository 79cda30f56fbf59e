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
  default {
    error "damage: unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
