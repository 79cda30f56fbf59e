# Top floorplan

# Find the tiles and SRAMs by their masters
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $::env(FLOORPLAN_TILE_MASTER)} {
    dict set tiles [$inst getName] $inst
  } else {
    # Name each SRAM by its wrapper, the level above the macro
    regsub {[/.]u_macro$} [$inst getName] {} wrapper
    dict set srams [lindex [split $wrapper /.] end] $inst
  }
}
set tile_master [$db findMaster $::env(FLOORPLAN_TILE_MASTER)]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
puts [format "top: %d tiles of %.3f x %.3f um, %d SRAMs" [dict size $tiles] $tile_width $tile_height [dict size $srams]]

# Two rows of four tiles around the spine
set margin $::env(FLOORPLAN_EDGE_MARGIN)
set channel $::env(FLOORPLAN_TILE_CHANNEL)
set spine_height $::env(FLOORPLAN_SPINE_HEIGHT)
set width [snap [expr {2 * $margin + 4 * $tile_width + 3 * $channel}] 0.432 ceil]
set height [snap [expr {2 * $margin + 2 * $tile_height + $spine_height}] 2.16 ceil]
set spine_bottom [expr {$height / 2 - $spine_height / 2}]
set spine_top [expr {$height / 2 + $spine_height / 2}]
puts [format "top: die %.3f x %.3f um, spine from y = %.3f to %.3f um" $width $height $spine_bottom $spine_top]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(TRACKS_TCL)

# North row R0 with its spine edge down, south row mirrored with its spine edge up
set row_start [expr {($width - 4 * $tile_width - 3 * $channel) / 2}]
foreach {name row column} {u_tile_n0 north 0 u_tile_n1 north 1 u_tile_n2 north 2 u_tile_n3 north 3
                            u_tile_s0 south 0 u_tile_s1 south 1 u_tile_s2 south 2 u_tile_s3 south 3} {
  if {![dict exists $tiles $name]} {
    error "top: no tile instance $name"
  }
  set x [expr {$row_start + $column * ($tile_width + $channel)}]
  if {$row eq "north"} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x [expr {$spine_bottom - $tile_height}]] -orientation MX
  }
}

# Keep the channels between tiles free of cells
foreach row [list [list $spine_top [expr {$spine_top + $tile_height}]] \
                  [list [expr {$spine_bottom - $tile_height}] $spine_bottom]] {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$row_start + $column * ($tile_width + $channel) + $tile_width}]
    create_blockage -region [list $x [lindex $row 0] [expr {$x + $channel}] [lindex $row 1]]
  }
}

# Spine plan, west to east: logic gaps with their share of the free length, and each
# SRAM with the side its pins face. Pins sit on the west edge of an unrotated SRAM.
set spine_plan {
  gap 3 {input registers and sequencer}
  sram u_offset_ram west
  sram u_moment_ram0 east
  gap 3 {moment feeder}
  sram u_moment_ram1 west
  gap 1 {feeder to recurrence}
  sram u_copy0 east
  gap 2 {copy 0 and 1 ports}
  sram u_copy1 west
  sram u_work_even east
  gap 4 {seed, recurrence and broadcast}
  sram u_work_odd west
  sram u_copy2 east
  gap 2 {copy 2 and 3 ports}
  sram u_copy3 west
  gap 3 {drain merge and output registers}
}

# Share the spine length that the SRAMs and their halos leave
set halo $::env(FLOORPLAN_SRAM_HALO)
set used 0.0
set shares 0
foreach {kind name detail} $spine_plan {
  if {$kind eq "sram"} {
    if {![dict exists $srams $name]} {
      error "top: no SRAM under $name"
    }
    set master [[dict get $srams $name] getMaster]
    set used [expr {$used + [$master getWidth] / double($dbu) + 2 * $halo}]
  } else {
    incr shares $name
  }
}
set free [expr {$width - 2 * $margin - $used}]
if {$free < 0} {
  error "top: the SRAMs do not fit in the spine"
}
puts [format "top: %.1f um of spine logic length" $free]

set x $margin
foreach {kind name detail} $spine_plan {
  if {$kind eq "gap"} {
    set x [expr {$x + $free * $name / $shares}]
    continue
  }
  set inst [dict get $srams $name]
  set master [$inst getMaster]
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
  set orientation [expr {$detail eq "west" ? "R0" : "MY"}]
  set y [expr {$height / 2 - $sram_height / 2}]
  set left [snap [expr {$x + $halo}] 0.432 ceil]
  place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation
  puts [format "top: %s at x = %.3f um, pins face %s" $name $left $detail]
  set x [expr {$left + $sram_width + $halo}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    error "top: [$inst getName] has no place"
  }
}

# Put inputs on the west edge and outputs on the east edge, in front of the spine
proc place_edge_ports {names layer edge center pitch} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [$grid getGridY]
  set position [expr {$center - $pitch * [llength $names] / 2}]
  foreach name $names {
    set target [expr {round($position * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    set x [expr {$edge eq "west" ? 0 : $::width}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$best / double($dbu)}]] \
      -pin_size {0.288 0.024} -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
set west [ports_matching {mom_* clk rst_n rec_* ring_clk ring_rst_n ring_in_* scan_en test_mode scan_in*}]
set east [ports_matching {loc_* ring_out_* scan_out*}]
set layer $::env(FLOORPLAN_PIN_LAYER)
set pitch $::env(FLOORPLAN_PIN_PITCH)
place_edge_ports $west $layer west [expr {$height / 2}] $pitch
place_edge_ports $east $layer east [expr {$height / 2}] $pitch
foreach bterm [$block getBTerms] {
  if {[lsearch -exact [concat $west $east] [$bterm getName]] < 0} {
    error "top: port [$bterm getName] has no edge"
  }
}
