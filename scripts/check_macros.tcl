# Macro placement check

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
load_design $checkpoint
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set failures {}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "check macros: [llength $macros] macros in $checkpoint"
if {[llength $macros] != $::env(CHECK_MACRO_COUNT)} {
  lappend failures "[llength $macros] macros, not the $::env(CHECK_MACRO_COUNT) of the floorplan"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]

  # Check that it is placed and fixed
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }

  # Check that it lies inside the core
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }

  # Check the manufacturing grid and the site grid of the rows
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name origin ($x $y) is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
    lappend failures "$name left edge is off the site grid"
  }

  # Check the pins of the macro on their layer's tracks
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
      lappend failures "$name pin [$mterm getName] is on [$layer getName], which has no tracks"
      continue
    }
    set rect [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set tracks [$track_grid getGridY]
    } else {
      set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set tracks [$track_grid getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
      lappend failures "$name pin [$mterm getName] is off the [$layer getName] tracks"
    }
  }
}

# Check that no two macros overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  error "check macros: [llength $failures] problems"
}
puts "check macros: PASS"
