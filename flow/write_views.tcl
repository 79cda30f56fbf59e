# Abstract and timing views

source flow/load.tcl

# Load one corner only, so that the view gets that corner's clock-to-output
set corner $::env(VIEW_CORNER)
load_design $build/$::env(VIEWS_STAGE).odb [list $corner]

# Time the routed level with its tree and extracted wires. Views of the placed level, which
# only CI's early top run reads, have ideal clocks and estimated wires.
set spef $build/$::env(VIEWS_STAGE).spef
set routed [file exists $spef]
set ::clock_tree_built $routed
foreach sdc $::env(VIEWS_SDC) {
  read_constraints $sdc
}
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  puts "views: WARNING no $spef, so ideal clocks and placement parasitics"
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
file mkdir $build/views

# Write the timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
puts "views: $build/views/${level}_$corner.lib"
# Record each clock's mean arrival at the registers, which the top drives each tile ahead by
set insertion [mean_clock_arrival clk]
set file [open $build/views/clock_insertion_$corner.txt w]
puts $file $insertion
close $file
puts [format "views: clk insertion delay at %s %.1f ps" $corner $insertion]
set ring_insertion [mean_clock_arrival ring_clk]
set file [open $build/views/ring_clock_insertion_$corner.txt w]
puts $file $ring_insertion
close $file
puts [format "views: ring_clk insertion delay at %s %.1f ps" $corner $ring_insertion]
if {$corner ne "ss"} {
  exit
}

# The top's hand-off abstract blocks what it uses, and has no band
if {![info exists ::env(VIEWS_BAND_LAYER)]} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  puts "views: $build/views/$level.lef"
  exit
}

# Cover every routing layer that the level uses, so that the top routes over none of it
set die [$block getDieArea]
foreach layer $::env(VIEWS_COVERED_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $build/views/$level.covered.lef

# Open the band layer again under its band, which the top routes over
set band_top 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box isVia]} {
    continue
  }
  if {[[$box getTechLayer] getName] eq $::env(VIEWS_BAND_LAYER) && [$box yMin] == [$die yMin]
      && [$box getDX] == [$die dx] && [$box getDY] < [$die dy]} {
    set band_top [$box yMax]
  }
}
if {$band_top == 0} {
  error "views: no $::env(VIEWS_BAND_LAYER) band found"
}
set file [open $build/views/$level.covered.lef r]
set text [read $file]
close $file
set cover_pattern [format {    LAYER %s ;\n     RECT  [0-9. ]+ ;} $::env(VIEWS_BAND_LAYER)]
set outer [format "    LAYER %s ;\n     RECT  0 %s %s %s ;" $::env(VIEWS_BAND_LAYER) \
  [expr {$band_top / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {[regsub $cover_pattern $text $outer text] != 1} {
  error "views: no $::env(VIEWS_BAND_LAYER) cover in the abstract"
}
set file [open $build/views/$level.lef w]
puts -nonewline $file $text
close $file
file delete $build/views/$level.covered.lef
puts [format "views: %s with %s open up to y = %.3f um" $build/views/$level.lef \
  $::env(VIEWS_BAND_LAYER) [expr {$band_top / double($dbu)}]]
