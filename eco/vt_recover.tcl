# Vt recovery ECO

source flow/load.tcl
set start_time [clock seconds]
set stage $::env(VT_STAGE)
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set batch_size $::env(VT_BATCH_SIZE)
set tile_setup_extra $::env(VT_TILE_SETUP_EXTRA)
set tile_hold_extra $::env(VT_TILE_HOLD_EXTRA)
set tile_master $::env(VT_TILE_MASTER)
foreach name {setup_margin hold_margin tile_setup_extra tile_hold_extra} {
  if {![string is double -strict [set $name]]} {
    error "vt: the $name is '[set $name]', not a number of ps"
  }
}
if {![string is integer -strict $batch_size] || $batch_size < 1} {
  error "vt: the batch size is '$batch_size', not a positive whole number"
}

# Load the closed layout with its extracted parasitics at each corner. Nothing is extracted
# here, because extract_parasitics drops the router's patches from the wires that this stage
# saves. The parasitics come before the constraints, as in sign-off, because the constraints
# count port budgets from the register nearest the mean clock arrival, which only the wired
# arrivals find.
load_design $::env(VT_START_DB)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(VT_START_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $reports

# Count the logic cells of each flavor, as the Vt mix check counts them
proc flavor_counts {} {
  set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
      dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Measure slack in ps, leakage in uW and the flavor counts
proc measure {} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set figures [dict create]
  dict set figures setup_ss [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
  dict set figures tns_ss [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]
  dict set figures hold_ff [sta::time_sta_ui [sta::worst_slack_scene $ff min]]
  # design_power lists internal, switching, leakage and total power, first of the design and then
  # of its sequential, combinational, clock, macro and pad cells
  foreach corner {ss ff} {
    set power [sta::design_power [sta::find_scene $corner]]
    dict set figures leakage_$corner [expr {[lindex $power 2] * 1e6}]
    dict set figures cell_leakage_$corner [expr {([lindex $power 2] - [lindex $power 18] - [lindex $power 22]) * 1e6}]
  }
  dict set figures max_slew [sta::max_slew_violation_count]
  dict set figures max_capacitance [sta::max_capacitance_violation_count]
  set counts [flavor_counts]
  dict set figures cells [tcl::mathop::+ {*}[dict values $counts]]
  return [dict merge $figures $counts]
}

# Print one set of figures
proc print_figures {label figures} {
  set cells [dict get $figures cells]
  puts [format "vt: %s: setup %.2f ps at SS (TNS %.1f ps), hold %.2f ps at FF" $label \
    [dict get $figures setup_ss] [dict get $figures tns_ss] [dict get $figures hold_ff]]
  puts [format "vt: %s: leakage %.2f uW at SS, %.3f uW at FF, of which the cells %.2f and %.3f uW" $label \
    [dict get $figures leakage_ss] [dict get $figures leakage_ff] [dict get $figures cell_leakage_ss] \
    [dict get $figures cell_leakage_ff]]
  puts [format "vt: %s: %d logic cells, SLVT %.2f%%, LVT %.2f%%, RVT %.2f%%" $label $cells \
    [expr {100.0 * [dict get $figures SLVT] / $cells}] [expr {100.0 * [dict get $figures LVT] / $cells}] \
    [expr {100.0 * [dict get $figures RVT] / $cells}]]
}

# Time the closed layout
set before [measure]
print_figures closed $before

# Return 1 if a path runs into or out of a hardened tile, through a pin of an instance of the
# tile master
proc on_tile {pins} {
  if {$::tile_master eq ""} {
    return 0
  }
  foreach pin $pins {
    if {![$pin is_top_level_port]
        && [string match $::tile_master [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
      return 1
    }
  }
  return 0
}

# List the endpoints under a margin at one corner, each with its slack in ps. A path into or out
# of a tile is held to extra ps more, as in the top's swap ECO: the tile's timing view holds its
# own clock and data delays without the top's on-chip variation, which flat timing applies. Its
# slack is listed less the extra, so that every listed slack is held to the same margin. The
# worst slack as the timer reads it goes to ::timer_worst.
proc endpoints_under {corner delay margin extra} {
  set found [dict create]
  set ::timer_worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max [expr {$margin + $extra}] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $::timer_worst} {
      set ::timer_worst $slack
    }
    if {$extra > 0 && [on_tile [[$path_end path] pins]]} {
      set slack [expr {$slack - $extra}]
    }
    if {$slack >= $margin} {
      continue
    }
    if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
      dict set found $endpoint $slack
    }
  }
  return $found
}

# List the endpoints under a margin as endpoints_under does, once the timer's worst slack agrees
# with the paths found. After many incremental updates the worst slack was seen to lie 300 ps and
# more below every listed path, and a full update then brought the two together again.
proc checked_endpoints {corner delay margin extra} {
  for {set round 0} {$round < 2} {incr round} {
    set under [endpoints_under $corner $delay $margin $extra]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
    set listed $::timer_worst
    if {($worst >= $margin + $extra && $listed == 1e30) || abs($worst - $listed) < 1e-3} {
      return $under
    }
    puts [format "vt: the worst %s slack at %s is %.2f ps, and the worst path under %s ps reads %s; timing again in full" \
      $delay $corner $worst [expr {$margin + $extra}] [expr {$listed == 1e30 ? "none" : [format %.2f $listed]}]]
    sta::delays_invalid
  }
  error "vt: the timer's worst $delay slack at $corner and its paths disagree after a full update"
}

# An endpoint that the closed layout already has under a margin must keep its own slack
set setup_floors [checked_endpoints ss max $setup_margin $tile_setup_extra]
set hold_floors [checked_endpoints ff min $hold_margin $tile_hold_extra]
puts "vt: [dict size $setup_floors] endpoints under the setup margin of $setup_margin ps at SS\
  and [dict size $hold_floors] under the hold margin of $hold_margin ps at FF keep their slack\
  (paths through a tile pin: $tile_setup_extra and $tile_hold_extra ps more)"

# Return what a batch broke: endpoints under their floor, and slew or capacitance violations
# beyond those of the closed layout. The worst slack of each check is kept for the progress
# lines.
proc batch_misses {} {
  set misses {}
  foreach {check corner delay margin extra floors} [list setup ss max $::setup_margin $::tile_setup_extra \
      $::setup_floors hold ff min $::hold_margin $::tile_hold_extra $::hold_floors] {
    set under [checked_endpoints $corner $delay $margin $extra]
    set ::worst($check) [expr {[dict size $under] ? [format %.2f [tcl::mathfunc::min {*}[dict values $under]]] \
      : "over $margin"}]
    dict for {endpoint slack} $under {
      set floor [expr {[dict exists $floors $endpoint] ? [dict get $floors $endpoint] : $margin}]
      if {$slack < $floor} {
        lappend misses [format "%s at %s %.2f ps, under %.2f" $check $endpoint $slack $floor]
      }
    }
  }
  foreach {name count} [list max_slew [sta::max_slew_violation_count] \
      max_capacitance [sta::max_capacitance_violation_count]] {
    if {$count > [dict get $::before $name]} {
      lappend misses "$count $name violations, [dict get $::before $name] before"
    }
  }
  return $misses
}

# Find the clock network: every cell with a clock on an output, every cell that takes a clock
# on a pin other than a register's clock pin, and every driver of a net marked as a clock
set clock_cells [dict create]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[llength [get_property $pin clocks]] && ([get_property $pin direction] ne "input"
        || ![get_property $pin is_register_clock])} {
      dict set clock_cells [[sta::sta_to_db_inst $inst] getName] 1
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}
puts "vt: [dict size $clock_cells] clock network cells keep their flavor"

# Add the cells of a cone to the kept cells, and every load of their nets too, because a
# load's input capacitance changes with its flavor. Return the number of cells added.
set kept_cells [dict create]
proc keep_cone {cone} {
  set before [dict size $::kept_cells]
  set names {}
  foreach inst $cone {
    set cell [sta::sta_to_db_inst $inst]
    if {$cell ne "NULL"} {
      dict set ::kept_cells [$cell getName] 1
      lappend names [$cell getName]
    }
  }
  foreach name $names {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        dict set ::kept_cells [[$load getInst] getName] 1
      }
    }
  }
  return [expr {[dict size $::kept_cells] - $before}]
}

# Return the cells of the paths from some pins and to others
proc path_cone {from to} {
  set cone {}
  if {[llength $from]} {
    lappend cone {*}[get_fanout -from $from -flat -only_cells]
  }
  if {[llength $to]} {
    lappend cone {*}[get_fanin -to $to -flat -only_cells]
  }
  return $cone
}

# Keep the cells on paths from and to the ports, except those named in VT_FREE_PORTS, when the
# parent level times this one through its views. A swap there would change the views' arcs
# that the parent closed against.
if {$::env(VT_KEEP_PORT_PATHS)} {
  set inputs {}
  set outputs {}
  foreach {ports kind} [list [all_inputs -no_clocks] inputs [all_outputs] outputs] {
    foreach port $ports {
      set free 0
      foreach pattern $::env(VT_FREE_PORTS) {
        if {[string match $pattern [get_full_name $port]]} {
          set free 1
        }
      }
      if {!$free} {
        lappend $kind $port
      }
    }
  }
  set added [keep_cone [path_cone $inputs $outputs]]
  puts "vt: $added cells on port paths, and the cells that load them, keep their flavor\
    ([llength $inputs] inputs and [llength $outputs] outputs, free: $::env(VT_FREE_PORTS))"
}

# Keep the cells on paths into and out of the tiles, other than their clock pins, when this
# level times them through their views. Flat timing of m2l_top-vt-01 read such paths up to
# 47.6 ps worse at SS than the top alone (the scan input into u_tile_n3, and 39.0 ps on the
# broadcast into u_tile_n0), more than the extra margin of VT_TILE_SETUP_EXTRA, since the
# views hold the tiles' delays without the top's on-chip variation.
if {$::env(VT_KEEP_TILE_PATHS)} {
  set tile_inputs {}
  set tile_outputs {}
  foreach db_inst [$block getInsts] {
    if {![string match $tile_master [[$db_inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$db_inst getName]]] {
      if {[lsearch -exact $::env(VT_TILE_CLOCK_PINS) [get_property $pin lib_pin_name]] >= 0} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend tile_inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend tile_outputs $pin
      }
    }
  }
  set added [keep_cone [path_cone $tile_outputs $tile_inputs]]
  puts "vt: $added cells on paths into and out of tiles, and the cells that load them, keep their flavor\
    ([llength $tile_inputs] tile inputs and [llength $tile_outputs] tile outputs)"
}
set port_cells $kept_cells

# Return the master of the next slower flavor of a cell, or NULL
proc slower_master {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> base flavor]} {
    return NULL
  }
  set name $base[dict get {SL L L R} $flavor]
  if {![llength [get_lib_cells -quiet */$name]]} {
    return NULL
  }
  return [$::db findMaster $name]
}

# Return the worst setup slack of the paths through a cell, in ps
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# List the candidates, most setup slack first. A cell whose paths are already within the setup
# margin can't be slowed.
set candidates {}
set skipped [dict create clock 0 port 0 slowest 0 room 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[dict exists $clock_cells $name]} {
    dict incr skipped clock
  } elseif {[dict exists $port_cells $name]} {
    dict incr skipped port
  } elseif {[slower_master $inst] eq "NULL"} {
    dict incr skipped slowest
  } else {
    set slack [cell_slack $inst]
    if {$slack <= $setup_margin} {
      dict incr skipped room
    } else {
      lappend candidates [list $inst $slack]
    }
  }
}
set queue {}
foreach item [lsort -real -decreasing -index 1 $candidates] {
  lappend queue [lindex $item 0]
}
puts "vt: [llength $queue] candidates; left out [dict get $skipped clock] clock cells,\
  [dict get $skipped port] cells on kept port or tile paths, [dict get $skipped slowest] cells with no slower flavor\
  and [dict get $skipped room] within the setup margin"

# Swap cells in batches, most slack first, and time each batch as a whole. Batches are first
# swapped blind. From the first batch that breaks anything on, a swap is kept only while the
# paths through its cell keep the setup margin. A checked batch that breaks anything is undone
# and tried again in halves, down to the single cell at fault.
set swaps {}
set position 0
set checking 0
set halves {}
set batches 0
set undone 0
set refused [dict create own 0 batch 0]
while {1} {
  set batch {}
  if {[llength $halves]} {
    set cells [lindex $halves 0]
    set halves [lrange $halves 1 end]
  } else {
    set cells {}
  }
  foreach inst $cells {
    set old [$inst getMaster]
    set new [slower_master $inst]
    if {![$inst swapMaster $new]} {
      error "vt: [$inst getName] could not be swapped to [$new getName]"
    }
    lappend batch [list $inst $old $new]
  }
  while {![llength $cells] && [llength $batch] < $batch_size && $position < [llength $queue]} {
    set inst [lindex $queue $position]
    incr position
    set old [$inst getMaster]
    set new [slower_master $inst]
    if {![$inst swapMaster $new]} {
      error "vt: [$inst getName] could not be swapped to [$new getName]"
    }
    if {$checking && [cell_slack $inst] < $setup_margin} {
      $inst swapMaster $old
      dict incr refused own
    } else {
      lappend batch [list $inst $old $new]
    }
  }
  if {![llength $batch]} {
    break
  }

  # Time the batch
  incr batches
  set misses [batch_misses]
  if {![llength $misses]} {
    foreach item $batch {
      lassign $item inst old new
      lappend swaps [list [$inst getName] [$old getName] [$new getName]]
      if {[slower_master $inst] ne "NULL"} {
        lappend queue $inst
      }
    }
    if {[llength $batch] == $batch_size || $batches % 100 == 0} {
      puts [format "vt: batch %d: %d swaps kept, %d in all, %d of %d candidates tried, worst setup %s ps, hold %s ps" \
        $batches [llength $batch] [llength $swaps] $position [llength $queue] $worst(setup) $worst(hold)]
    }
    continue
  }
  set cells {}
  foreach item [lreverse $batch] {
    lassign $item inst old new
    $inst swapMaster $old
    set cells [linsert $cells 0 $inst]
  }
  if {[llength $cells] == 1} {
    dict incr refused batch
    puts "vt: [$inst getName] stays [$old getName]: [lindex $misses 0]"
  } elseif {$checking} {
    incr undone
    puts "vt: batch $batches of [llength $cells] cells undone, [llength $misses] misses, first [lindex $misses 0]"
    set middle [expr {[llength $cells] / 2}]
    set halves [linsert $halves 0 [lrange $cells 0 [expr {$middle - 1}]] [lrange $cells $middle end]]
  } else {
    incr undone
    puts "vt: batch $batches undone, [llength $misses] misses, first [lindex $misses 0]; checking each swap from here"
    set position [expr {$position - [llength $cells]}]
    set checking 1
  }
}

# Time the result in full
sta::delays_invalid
set after [measure]
print_figures closed $before
print_figures recovered $after
set misses [batch_misses]
if {[llength $misses]} {
  puts [join [lrange $misses 0 19] \n]
  error "vt: the recovered layout misses [llength $misses] margins or limits"
}
set moves [dict create]
foreach swap $swaps {
  lassign $swap name old new
  regexp {_ASAP7_75t_(SL|L)$} $old -> from
  dict incr moves [dict get {SL "SLVT to LVT" L "LVT to RVT"} $from]
}
set seconds [expr {[clock seconds] - $start_time}]
puts "vt: [llength $swaps] swaps ([join [lmap {key value} $moves {string cat "$value $key"}] {, }]) in $batches batches,\
  $undone batches undone"
puts "vt: [dict get $refused own] swaps refused because the cell's own paths lost the setup margin,\
  [dict get $refused batch] because they broke a margin elsewhere"
puts "vt: $seconds s"

# Write the swaps and the figures
set file [open $reports/${stage}_swaps.tsv w]
puts $file "instance\tclosed\trecovered"
foreach swap $swaps {
  puts $file [join $swap \t]
}
close $file
set file [open $reports/$stage.rpt w]
puts $file "level $level"
puts $file "start $::env(VT_START_DB)"
puts $file "margins setup $setup_margin ps at SS, hold $hold_margin ps at FF, paths through a tile pin\
  $tile_setup_extra and $tile_hold_extra ps more, batch size $batch_size"
puts $file [format "%-22s %12s %12s" figure closed recovered]
foreach {key label} {setup_ss "setup SS (ps)" tns_ss "TNS SS (ps)" hold_ff "hold FF (ps)" \
    leakage_ss "leakage SS (uW)" leakage_ff "leakage FF (uW)" cell_leakage_ss "cells, SS (uW)" \
    cell_leakage_ff "cells, FF (uW)"} {
  puts $file [format "%-22s %12.2f %12.2f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {cells "logic cells" SLVT "SLVT cells" LVT "LVT cells" RVT "RVT cells" \
    max_slew "max slew violations" max_capacitance "max cap violations"} {
  puts $file [format "%-22s %12d %12d" $label [dict get $before $key] [dict get $after $key]]
}
foreach flavor {SLVT LVT RVT} {
  puts $file [format "%-22s %11.2f%% %11.2f%%" "$flavor share" [expr {100.0 * [dict get $before $flavor] / [dict get $before cells]}] \
    [expr {100.0 * [dict get $after $flavor] / [dict get $after cells]}]]
}
puts $file "swaps [llength $swaps] ([join [lmap {key value} $moves {string cat "$value $key"}] {, }])"
puts $file "batches $batches, undone $undone"
puts $file "candidates [llength $candidates], refused [dict get $refused own] on their own paths and\
  [dict get $refused batch] elsewhere, [dict get $skipped room] within the setup margin from the start"
puts $file "seconds $seconds"
close $file
puts "vt: $reports/$stage.rpt and $reports/${stage}_swaps.tsv"

# Save the recovered layout
global_connect
save_stage $stage
write_def $build/$stage.def
