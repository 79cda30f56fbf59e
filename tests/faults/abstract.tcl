# Tile abstract for the band fault runs

source flow/load.tcl
read_db $build/5_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set band_layer $::env(FLOORPLAN_BAND_LAYER)

# Find the band and drop its obstruction, which would close the band in the abstract
set band_top 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {![$box isVia] && [[$box getTechLayer] getName] eq $band_layer && [$box yMin] == [$die yMin]} {
    set band_top [$box yMax]
    odb::dbObstruction_destroy $obstruction
  }
}
if {$band_top == 0} {
  error "abstract: no $band_layer band in $build/5_place.odb"
}

# Cover every layer that the tile uses, the band layer only above the band
foreach layer $::env(VIEWS_COVERED_LAYERS) {
  set bottom [expr {$layer eq $band_layer ? $band_top : [$die yMin]}]
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] $bottom [$die xMax] [$die yMax]
}
write_abstract_lef $::env(ABSTRACT_LEF)
puts "abstract: $::env(ABSTRACT_LEF) with $band_layer open up to y = [expr {$band_top / double([$tech getDbUnitsPerMicron])}] um"
