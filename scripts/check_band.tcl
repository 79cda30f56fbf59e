# Tile band check

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
if {$level ne "m2l_tile"} {
  error "check band: the band is a rule of the tile, not of $level"
}
load_design $checkpoint
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set layer_name $::env(FLOORPLAN_BAND_LAYER)
set layer [$tech findLayer $layer_name]
set failures {}
if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
  error "check band: $layer_name is not a horizontal routing layer"
}
set grid [$block findTrackGrid $layer]
set tracks [expr {$grid eq "NULL" ? {} : [lsort -integer -unique [$grid getGridY]]}]
set total [llength $tracks]
if {$total == 0} {
  error "check band: $layer_name has no tracks"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the band, an obstruction along the spine edge
set band_top -1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
    continue
  }
  if {[$box yMin] == [$die yMin] && [$box getDX] == [$die dx] && [$box getDY] < [$die dy]} {
    set band_top [$box yMax]
  }
}
if {$band_top < 0} {
  error "check band: no $layer_name band obstruction along the spine (south) edge in $checkpoint"
}
puts [format "check band: %s band from y = %.3f to %.3f um, %.4f of the tile height" $layer_name \
  [um [$die yMin]] [um $band_top] [expr {double($band_top - [$die yMin]) / [$die dy]}]]

# Read the abstract's geometry on the band layer
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build/views/$level.lef"}]
if {![file readable $lef]} {
  error "check band: no abstract $lef"
}
set file [open $lef r]
set lines [split [read $file] \n]
close $file
set in_macro 0
set section ""
set lef_layer ""
set lef_size {}
set obstructions {}
set pins {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {!$in_macro} {
    if {$keyword eq "MACRO" && [lindex $words 1] eq $level} {
      set in_macro 1
    }
    continue
  }
  switch -- $keyword {
    END {
      if {[lindex $words 1] eq $level} {
        break
      }
      if {($section eq "OBS" && [llength $words] == 1) || ($section eq "PIN" && [lindex $words 1] eq $section_name)} {
        set section ""
      }
    }
    SIZE {
      set lef_size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section PIN
      set section_name [lindex $words 1]
      set lef_layer ""
    }
    OBS {
      set section OBS
      set section_name ""
      set lef_layer ""
    }
    LAYER {
      set lef_layer [lindex $words 1]
    }
    RECT {
      if {$section eq "" || $lef_layer ne $layer_name} {
        continue
      }
      if {![regexp {RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
        error "check band: unparsed line in $lef: $line"
      }
      set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      if {$section eq "OBS"} {
        lappend obstructions $rect
      } else {
        lappend pins [list $section_name $rect]
      }
    }
    POLYGON {
      if {$section ne "" && $lef_layer eq $layer_name} {
        error "check band: $layer_name polygon in $lef, which this check does not read: $line"
      }
    }
  }
}
if {!$in_macro} {
  error "check band: no MACRO $level in $lef"
}
if {[llength $lef_size] != 2} {
  error "check band: no SIZE for $level in $lef"
}
puts "check band: [llength $obstructions] $layer_name obstructions and [llength $pins] $layer_name pin shapes in $lef"

# Record a shape on the band layer
set shapes {}
proc add_shape {kind x0 y0 x1 y1} {
  lappend ::shapes [list $kind $x0 $y0 $x1 $y1]
}

# Record the band-layer boxes of a via whose lower-left corner is at x, y
proc add_via {kind via x y} {
  if {[$via getTopLayer] ne $::layer && [$via getBottomLayer] ne $::layer} {
    return
  }
  set dx [expr {$x - [[$via getBBox] xMin]}]
  set dy [expr {$y - [[$via getBBox] yMin]}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::layer} {
      add_shape $kind [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }
  }
}

# Collect the routed signal wires and their vias
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        add_via "via of net [$net getName]" $via [$shape xMin] [$shape yMin]
      } elseif {[$shape getTechLayer] eq $layer} {
        add_shape "signal wire of net [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
set count [llength $shapes]
puts "check band: $routed routed nets, $count $layer_name signal wire and via shapes"

# Collect the special wires, such as the straps, and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via "special via of net [$net getName]" $via [$box xMin] [$box yMin]
      } elseif {[$box getTechLayer] eq $layer} {
        add_shape "special wire of net [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "check band: [expr {[llength $shapes] - $count}] $layer_name special wire and via shapes"
set count [llength $shapes]

# Collect the pins, the metal fill and any cell with geometry on the layer
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        add_shape "pin of port [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $layer} {
    set rect [$fill getRect]
    add_shape "metal fill" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists on_layer($name)]} {
    set on_layer($name) 0
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $layer} {
        set on_layer($name) 1
      }
    }
  }
  if {$on_layer($name)} {
    set box [$inst getBBox]
    add_shape "cell [$inst getName] ($name)" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "check band: [expr {[llength $shapes] - $count}] $layer_name pin, fill and cell shapes"

# Fail on every shape that reaches into the band
set intruders 0
foreach shape $shapes {
  lassign $shape kind x0 y0 x1 y1
  if {$y0 < $band_top && $y1 > [$die yMin]} {
    incr intruders
    if {$intruders <= 20} {
      lappend failures [format "%s lies in the %s band at (%.3f %.3f) to (%.3f %.3f) um" \
        $kind $layer_name [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
}
puts "check band: $intruders $layer_name shapes in the band"

# Mark the tracks that a shape covers, with a track taken as wide as the layer's wire
set half [expr {[$layer getWidth] / 2}]
array set taken {}
foreach shape $shapes {
  lassign $shape kind x0 y0 x1 y1
  set first [expr {[lsearch -bisect -integer $tracks [expr {$y0 - $half}]] + 1}]
  set last [lsearch -bisect -integer $tracks [expr {$y1 + $half - 1}]]
  for {set index $first} {$index <= $last} {incr index} {
    set taken($index) 1
  }
}

# Count the free tracks, and the open ones in a row from the spine edge
set free [expr {$total - [array size taken]}]
set open 0
while {$open < $total && ![info exists taken($open)]} {
  incr open
}
set in_band [expr {[lsearch -bisect -integer $tracks [expr {$band_top - 1}]] + 1}]
# Round one third of the tracks down to a whole track, because the floorplan cuts the band at
# a third of the height, which can fall just below a track
set needed [expr {$total / 3}]
puts [format "check band: %d %s tracks, %d under the band, %d free of tile wiring (%.4f)" \
  $total $layer_name $in_band $free [expr {double($free) / $total}]]
puts [format "check band: open tracks from the spine edge %10d  %.4f  (at least %d, one third)" \
  $open [expr {double($open) / $total}] $needed]
if {$open < $needed} {
  lappend failures [format "open %s tracks from the spine edge %d (%.4f), fewer than %d, one third of %d" \
    $layer_name $open [expr {double($open) / $total}] $needed $total]
}

# Check the abstract's size and that its band is open
lassign $lef_size lef_width lef_height
if {round($lef_width * $dbu) != [$die dx] || round($lef_height * $dbu) != [$die dy]} {
  lappend failures [format "abstract size %s x %s um differs from the die, %.3f x %.3f um" \
    $lef_width $lef_height [um [$die dx]] [um [$die dy]]]
}
if {[llength $obstructions] == 0} {
  lappend failures "abstract $lef has no $layer_name obstruction over the tile's straps"
}
set lowest [$die dy]
foreach rect $obstructions {
  set lowest [expr {min($lowest, [lindex $rect 1])}]
}
foreach item $pins {
  lassign $item name rect
  set lowest [expr {min($lowest, [lindex $rect 1])}]
}
set band_height [expr {$band_top - [$die yMin]}]
puts [format "check band: abstract %s open up to y = %.3f um  (at least %.3f, the band)" \
  $layer_name [um $lowest] [um $band_height]]
if {$lowest < $band_height} {
  foreach rect $obstructions {
    if {[lindex $rect 1] < $band_height} {
      lappend failures [format "abstract %s obstruction (%.3f %.3f) to (%.3f %.3f) um closes the band" \
        $layer_name {*}[lmap value $rect {um $value}]]
    }
  }
  foreach item $pins {
    lassign $item name rect
    if {[lindex $rect 1] < $band_height} {
      lappend failures [format "abstract %s pin %s at (%.3f %.3f) to (%.3f %.3f) um lies in the band" \
        $layer_name $name {*}[lmap value $rect {um $value}]]
    }
  }
}

# Check that the abstract covers every tile shape above the band
set uncovered 0
set cover [concat $obstructions [lmap item $pins {lindex $item 1}]]
foreach shape $shapes {
  lassign $shape kind x0 y0 x1 y1
  set x0 [expr {$x0 - [$die xMin]}]
  set x1 [expr {$x1 - [$die xMin]}]
  set y0 [expr {$y0 - [$die yMin]}]
  set y1 [expr {$y1 - [$die yMin]}]
  set inside 0
  foreach rect $cover {
    lassign $rect left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    incr uncovered
    if {$uncovered <= 10} {
      lappend failures [format "%s at (%.3f %.3f) um is not covered by the abstract" $kind [um $x0] [um $y0]]
    }
  }
}
puts "check band: $uncovered $layer_name shapes outside the abstract's cover"

if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  set more [expr {[llength $failures] > 1 ? ", and [expr {[llength $failures] - 1}] more above" : ""}]
  error "check band: FAIL, [lindex $failures 0]$more"
}
puts "check band: PASS"
