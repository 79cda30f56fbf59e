# Tile floorplan

# Count the netlist area with every flop as its scan flop
set scan_master [[ord::get_db] findMaster $::env(FLOORPLAN_SCAN_FLOP)]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match $::env(FLOORPLAN_SCAN_FLOP_MASTERS) [$master getName]]} {
    set area $scan_area
  }
  set netlist_area [expr {$netlist_area + $area}]
}

# Size a 2:1 core for the target utilization
set core_area [expr {$netlist_area / $::env(FLOORPLAN_UTILIZATION)}]
set core_height [snap [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}] 2.16]
set core_width [snap [expr {$core_area / $core_height}] 0.432]
set margin $::env(FLOORPLAN_CORE_MARGIN)
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
puts [format "tile: scan netlist %.1f um2, core %.3f x %.3f um" $netlist_area $core_width $core_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(TRACKS_TCL)

# Place ports along an edge from a start coordinate, one every pitch, on the layer's tracks
proc place_ports {names layer edge start pitch} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
  set position $start
  foreach name $names {
    set target [expr {round($position * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    set coordinate [expr {$best / double($dbu)}]
    switch $edge {
      south { set location [list $coordinate 0] }
      west  { set location [list 0 $coordinate] }
      east  { set location [list $::width $coordinate] }
    }
    set size [expr {$edge eq "south" ? {0.024 0.288} : {0.288 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Order the spine-side ports by data flow, west to east
set pitch $::env(FLOORPLAN_PIN_PITCH)
set layer $::env(FLOORPLAN_PIN_LAYER)
set west_ports [ports_matching {tile_id* test_mode scan_en scan_in* ring_clk ring_rst_n}]
set feed_ports [ports_matching {mfd_valid mfd_bank mfd_data*}]
set broadcast_ports [ports_matching {der_valid der_first der_data*}]
set center_ports [ports_matching {clk rst_n ctl_first ctl_last}]
set drain_ports [ports_matching {drn_ready drn_valid drn_local* drn_data*}]
set east_ports [ports_matching {scan_out*}]

# Center the broadcast with the clock, feed to its west and control to its east
set broadcast_length [expr {$pitch * ([llength $broadcast_ports] + [llength $center_ports])}]
set broadcast_start [expr {$width / 2 - $broadcast_length / 2}]
place_ports $broadcast_ports $layer south $broadcast_start $pitch
place_ports $center_ports $layer south [expr {$broadcast_start + $pitch * [llength $broadcast_ports]}] $pitch
place_ports $feed_ports $layer south [expr {$broadcast_start - $pitch * [llength $feed_ports]}] $pitch

# Put the drain toward the east end and the test ports at both ends
set end_gap 2.0
place_ports $west_ports $layer south $end_gap $pitch
set east_start [expr {$width - $end_gap - $pitch * ([llength $drain_ports] + [llength $east_ports])}]
place_ports $drain_ports $layer south $east_start $pitch
place_ports $east_ports $layer south [expr {$east_start + $pitch * [llength $drain_ports]}] $pitch

# Put the ring on the short edges
set ring_layer $::env(FLOORPLAN_RING_PIN_LAYER)
set ring_in [ports_matching {ring_in_*}]
set ring_out [ports_matching {ring_out_*}]
set ring_start [expr {$height / 2 - $pitch * [llength $ring_in] / 2}]
place_ports $ring_in $ring_layer west $ring_start $pitch
place_ports $ring_out $ring_layer east $ring_start $pitch

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# Keep tile M6 out of the spine-side band, which the top uses
set band_layer [$tech findLayer $::env(FLOORPLAN_BAND_LAYER)]
set band_top [expr {round($height * $::env(FLOORPLAN_BAND_FRACTION) * $dbu)}]
odb::dbObstruction_create $block $band_layer 0 0 [expr {round($width * $dbu)}] $band_top
puts [format "tile: %s band up to y = %.3f um" $::env(FLOORPLAN_BAND_LAYER) [expr {$band_top / double($dbu)}]]

# Keep the locals, moment banks and drain in the outer part of the core, so that the lanes
# and the input registers take the spine side. The split follows the units' share of the
# area, which keeps the band under M6 no denser than the tile as a whole.
set outer_area 0.0
set outer_cells {}
foreach pattern $::env(FLOORPLAN_OUTER_UNITS) {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern/* [$inst getName]] && ![info exists taken([$inst getName])]} {
      set taken([$inst getName]) 1
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[string match $::env(FLOORPLAN_SCAN_FLOP_MASTERS) [$master getName]]} {
        set area $scan_area
      }
      set outer_area [expr {$outer_area + $area}]
      lappend outer_cells $inst
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: no instance under $pattern"
  }
  puts "tile: $count cells under $pattern in the outer region"
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set outer_height [expr {round(double([$core dy]) * $outer_area / $netlist_area / $row_height) * $row_height}]
set split [expr {[$core yMax] - $outer_height}]
set region [odb::dbRegion_create $block outer]
odb::dbBox_create $region [$core xMin] $split [$core xMax] [$core yMax]

# Keep the split in the database, because placement drops the region
odb::dbIntProperty_create $block outer_region_bottom $split
set group [odb::dbGroup_create $region outer]
foreach inst $outer_cells {
  $group addInst $inst
}
puts [format "tile: outer region %.3f um high, %.1f%% of the scan netlist area" \
  [expr {$outer_height / double($dbu)}] [expr {100.0 * $outer_area / $netlist_area}]]
