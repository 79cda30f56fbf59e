# Floorplan and scan target check

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
load_design $checkpoint
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Report a figure against its bounds
proc within {label value low high} {
  puts [format "check floorplan: %-28s %10.3f  (%.3f to %.3f)" $label $value $low $high]
  if {$value < $low || $value > $high} {
    lappend ::failures [format "%s %.3f outside %.3f to %.3f" $label $value $low $high]
  }
}

# Return the edge of the die that a port's pin lies on, and its layer
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {none none}
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] <= [$die yMin]} {
    return [list south $layer]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $layer]
  } elseif {[$box xMin] <= [$die xMin]} {
    return [list west $layer]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $layer]
  }
  return [list inside $layer]
}

# Check that ports matching patterns sit on one edge and layer
proc ports_on {patterns side layer} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        lassign [pin_side $bterm] found_side found_layer
        if {$found_side ne $side || ($layer ne "" && $found_layer ne $layer)} {
          lappend ::failures "port $name is on the $found_side edge on $found_layer, not $side on $layer"
        }
        break
      }
    }
  }
  if {$count == 0} {
    lappend ::failures "no port matches $patterns"
  }
  puts "check floorplan: $count ports of $patterns on the $side edge"
}

# Mean x of the pins of the ports that match a pattern
proc mean_x {pattern} {
  set sum 0.0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count / $::dbu : -1}]
}

# Check that every flop is a scan flop whose SE reaches the scan enable port
proc check_scan {} {
  set block [ord::get_db_block]
  set flops 0
  set other {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      incr flops
      if {![string match $::env(SCAN_FLOP) $master]} {
        lappend other "[$inst getName] ($master)"
        continue
      }
      set net [[$inst findITerm SE] getNet]
      set hops 0
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $hops < 20} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "" || [llength [[$driver getInst] getITerms]] > 4} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr hops
      }
      if {$net eq "NULL" || [lsearch [lmap b [$net getBTerms] {$b getName}] $::env(SCAN_ENABLE_PORT)] < 0} {
        lappend other "[$inst getName] SE is not driven from $::env(SCAN_ENABLE_PORT)"
      }
    }
  }
  puts "check floorplan: $flops flops, [llength $other] not scan flops on $::env(SCAN_ENABLE_PORT)"
  if {$flops == 0} {
    lappend ::failures "no flops found"
  }
  foreach item [lrange $other 0 19] {
    lappend ::failures "flop $item"
  }
}

# Stop here for the scan stage
if {[info exists ::env(CHECK_SCAN_ONLY)]} {
  check_scan
  if {[llength $failures]} {
    puts [join $failures \n]
    error "check scan: [llength $failures] problems"
  }
  puts "check scan: PASS"
  exit
}

# Tell filler, decap and tap cells from logic cells
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach pattern {FILLER* DECAP* TAPCELL*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Logic cell area over the core
set cell_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[is_logic $inst]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {![$master isBlock]} {
    set physical_area [expr {$physical_area + $area}]
  }
}
puts [format "check floorplan: %.1f um2 of logic cells, %.1f um2 of filler, decap and tap cells left out" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$physical_area / $dbu / $dbu}]]

if {$level eq "m2l_tile"} {
  # Size and utilization of the tile
  set core_area [expr {double([$core dx]) * [$core dy]}]
  within "tile aspect ratio" [expr {double([$die dx]) / [$die dy]}] 1.9 2.1
  set target [expr {100.0 * $::env(FLOORPLAN_UTILIZATION)}]
  within "tile utilization %" [expr {100.0 * $cell_area / $core_area}] \
    [expr {$target - $::env(CHECK_UTILIZATION_BELOW)}] [expr {$target + $::env(CHECK_UTILIZATION_ABOVE)}]

  # Ports by data flow on the spine-side edge, the ring on the short edges
  set layer $::env(FLOORPLAN_PIN_LAYER)
  ports_on {clk rst_n ring_clk ring_rst_n der_* ctl_* mfd_* drn_* tile_id* scan_* test_mode} south $layer
  ports_on {ring_in_*} west $::env(FLOORPLAN_RING_PIN_LAYER)
  ports_on {ring_out_*} east $::env(FLOORPLAN_RING_PIN_LAYER)
  set broadcast [mean_x der_data*]
  within "broadcast center / width" [expr {$broadcast / [um [$die dx]]}] 0.4 0.6
  foreach {west east} {mfd_data* der_data* der_data* ctl_* ctl_* drn_data*} {
    if {[mean_x $west] >= [mean_x $east]} {
      lappend failures "$west is not west of $east"
    }
  }

  # The band along the spine edge: an obstruction, and no supply wire in it
  set band_layer $::env(FLOORPLAN_BAND_LAYER)
  set band_top -1
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box isVia]} {
      continue
    }
    if {[[$box getTechLayer] getName] eq $band_layer && [$box yMin] == [$die yMin] && [$box getDX] == [$die dx]} {
      set band_top [$box yMax]
    }
  }
  if {$band_top < 0} {
    lappend failures "no $band_layer band obstruction along the south edge"
  } else {
    within "band height / tile height" [expr {double($band_top) / [$die dy]}] 0.32 0.35
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $band_layer && [$wire yMin] < $band_top} {
            lappend failures "[$net getName] has $band_layer wiring in the band"
          }
        }
      }
    }
  }

  # The lanes on the spine side of the floorplan's split, the outer units beyond it
  set property [odb::dbIntProperty_find $block outer_region_bottom]
  if {$property eq "NULL"} {
    lappend failures "no outer region split recorded in the floorplan"
    set split [expr {([$core yMin] + [$core yMax]) / 2}]
  } else {
    set split [$property getValue]
  }
  foreach {patterns side} [list $::env(CHECK_SPINE_UNITS) spine $::env(FLOORPLAN_OUTER_UNITS) outer] {
    set total 0
    set inside 0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern/* [$inst getName]]} {
          incr total
          set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
          if {($side eq "spine") == ($y < $split)} {
            incr inside
          }
          break
        }
      }
    }
    if {$total == 0} {
      lappend failures "no cells under $patterns"
    } else {
      within "share of $patterns on the $side side" [expr {double($inside) / $total}] $::env(CHECK_UNIT_SHARE) 1.0
    }
  }

  # Cells under the band no denser than the tile as a whole
  if {$band_top > 0} {
    set band_area 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMax] <= $band_top && [is_logic $inst]} {
        set band_area [expr {$band_area + double([$box getDX]) * [$box getDY]}]
      }
    }
    set band_core [expr {double([$core dx]) * ($band_top - [$core yMin])}]
    set overall [expr {100.0 * $cell_area / $core_area}]
    within "utilization under the band %" [expr {100.0 * $band_area / $band_core}] 0 \
      [expr {$overall + $::env(CHECK_BAND_EXCESS)}]
  }

  # Supply pins on the top layer only
  set supply_layer $::env(CHECK_SUPPLY_LAYER)
} else {
  # Tiles in two rows about the spine, north R0 and south mirrored
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE_MASTER)} {
        lappend tiles $inst
      } else {
        lappend srams $inst
      }
    }
  }
  within "tiles" [llength $tiles] 8 8
  within "SRAMs" [llength $srams] 9 9
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  foreach tile $tiles {
    set name [$tile getName]
    set box [$tile getBBox]
    set row [expr {[string match *_n* $name] ? "north" : "south"}]
    set orient [expr {$row eq "north" ? "R0" : "MX"}]
    if {[$tile getOrient] ne $orient} {
      lappend failures "$name is [$tile getOrient], not $orient"
    }
    if {($row eq "north") != ([$box yMin] > $middle)} {
      lappend failures "$name is not in the $row row"
    }
    if {$row eq "north"} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
  within "spine height um" [um [expr {$spine_top - $spine_bottom}]] 46 1000

  # Channels between neighbouring tiles, and no cells in them
  foreach a $tiles {
    set nearest 1e9
    foreach b $tiles {
      if {$a ne $b && abs([[$a getBBox] yMin] - [[$b getBBox] yMin]) < $dbu} {
        set gap [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]
        if {$gap >= 0 && $gap < $nearest} {
          set nearest $gap
        }
      }
    }
    if {$nearest < 1e9} {
      within "channel east of [$a getName] um" [um $nearest] 0 12
    }
  }

  # SRAMs upright in the spine, with no other macro in front of their pins
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      lappend failures "[$sram getName] is not in the spine"
    }
    if {[$sram getOrient] ni {R0 MY MX R180}} {
      lappend failures "[$sram getName] is rotated ([$sram getOrient])"
    }
    set faces_west [expr {[$sram getOrient] in {R0 MX}}]
    set front_min [expr {$faces_west ? [$box xMin] - 3 * $dbu : [$box xMax]}]
    set front_max [expr {$faces_west ? [$box xMin] : [$box xMax] + 3 * $dbu}]
    foreach other [concat $srams $tiles] {
      set other_box [$other getBBox]
      if {$other ne $sram && [$other_box xMin] < $front_max && [$other_box xMax] > $front_min
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend failures "[$sram getName] faces its pins to [$other getName]"
      }
    }
  }

  # Keep-outs: no logic cell within the halo of an SRAM, and none beside a tile in its row,
  # which is a channel or the die's margin. Cells may abut a tile's spine edge, where its pins
  # are. Filler, decap and tap cells are left out, since a row may end at a halo corner.
  set halo [expr {round($::env(FLOORPLAN_SRAM_HALO) * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro [concat $srams $tiles] {
      set box [$macro getBBox]
      set margin [expr {$macro in $srams ? $halo : 0}]
      set side [expr {$macro in $srams ? 0 : $halo}]
      if {[$cell xMin] < [$box xMax] + $margin + $side && [$cell xMax] > [$box xMin] - $margin - $side
          && [$cell yMin] < [$box yMax] + $margin && [$cell yMax] > [$box yMin] - $margin} {
        incr intruders
        if {$intruders <= 10} {
          lappend failures "[$inst getName] lies in the keep-out of [$macro getName]"
        }
      }
    }
  }
  within "cells in keep-outs" $intruders 0 0

  # Inputs on the west edge, outputs on the east edge
  set layer $::env(FLOORPLAN_PIN_LAYER)
  ports_on {mom_* rec_* clk rst_n ring_clk ring_rst_n ring_in_* scan_en test_mode scan_in*} west $layer
  ports_on {loc_* ring_out_* scan_out*} east $layer

  set supply_layer $::env(CHECK_SUPPLY_LAYER)
}

# Routing layers: no pin or supply pin above the level's layers
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set number [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          lappend failures "supply pin [$bterm getName] on $layer, not $supply_layer"
        }
      } elseif {$number > [[$tech findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]} {
        lappend failures "pin [$bterm getName] on $layer above $::env(CHECK_TOP_LAYER)"
      }
    }
  }
}
set signal_top [lindex [split $::env(PLACE_SIGNAL_LAYERS) -] 1]
if {$signal_top ne $::env(CHECK_TOP_LAYER)} {
  lappend failures "the flow routes signals up to $signal_top, not $::env(CHECK_TOP_LAYER)"
}
puts "check floorplan: signals up to $signal_top, supply pins on $supply_layer"

# Scan flops
check_scan

if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  error "check floorplan: [llength $failures] problems"
}
puts "check floorplan: PASS"
