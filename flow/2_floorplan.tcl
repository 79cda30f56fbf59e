# Floorplan

source flow/load.tcl
load_design $build/1_synth.v
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Snap a length in microns down or to the nearest multiple of a step
proc snap {value step {mode round}} {
  return [expr {$step * [::tcl::mathfunc::$mode [expr {double($value) / $step}]]}]
}

# Return the ports that match a list of patterns, in pattern order and buses in bit order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matches $name
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# Lay out the level
source flow/2_floorplan_$level.tcl

# Add well taps with the platform settings
set ::env(TAP_CELL_NAME) $::env(TAP_CELL)
set ::env(MACRO_ROWS_HALO_X) $::env(FLOORPLAN_TAP_HALO)
set ::env(MACRO_ROWS_HALO_Y) $::env(FLOORPLAN_TAP_HALO)
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# Report the floorplan
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, %.1f%% of the core" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  $cell_area [expr {100.0 * $cell_area / $core_area}]]

save_stage 2_floorplan
