# Timing ECO on the routed layout by flavor swaps, after the ECO that adds cells

source flow/load.tcl
load_design $build/12_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the routed layout's extracted parasitics at each corner. The extraction runs in a
# session of its own, because extract_parasitics drops the router's patches from the
# wires that this stage saves. The parasitics come before the constraints, as in sign-off:
# the constraints count port budgets from the register nearest the mean clock arrival, and
# picked on arrivals without wires that register ran 11 ps early on m2l_top-eco-02, which
# read the worst hold slack as 0.1 ps where sign-off reads 9.1 ps.
foreach corner {ss ff} {
  read_spef -corner $corner $build/12_eco.spef
}
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns
report_worst_slack -min

# This stage swaps logic cells between Vt flavors only. The flavors of a cell share its outline
# and pins, so no cell moves and no wire changes. Registers keep their flavor, because a trial
# that swapped one to LVT and SLVT lost 1.7 ns of setup slack.

# Return the master of the next slower or faster flavor of a logic cell, or NULL at the end,
# for registers and clock gates, and where that flavor has no timing view
proc flavor_master {inst direction} {
  if {[$inst findITerm CLK] ne "NULL" || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> base flavor]} {
    return NULL
  }
  set next [dict get {slower {SL L L R R {}} faster {SL {} L SL R L}} $direction]
  set name $base[dict get $next $flavor]
  if {[dict get $next $flavor] eq "" || ![llength [get_lib_cells -quiet */$name]]} {
    return NULL
  }
  return [$::db findMaster $name]
}

# Swap a cell to its next flavor in a direction, and say so
proc swap_flavor {inst direction reason} {
  set master [flavor_master $inst $direction]
  if {$master eq "NULL"} {
    return 0
  }
  puts "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName], $reason"
  $inst swapMaster $master
  incr ::swapped
  return 1
}
set swapped 0

# List the paths that miss a margin, each as its endpoint, its slack in ps and the output
# pins of its data cells from the endpoint back to the clock network. A path into or out of a
# tile misses it by tile_extra more, because the tile's timing view holds its own clock and
# data delays without the top's on-chip variation, which flat timing applies: on the routed
# top of m2l_top-eco-02 flat timing read the scan input into u_tile_s3 16.2 ps worse at SS
# than the top alone, and the one into u_tile_n0 6.5 ps worse at FF. Paths are read out
# first, because a swap or a timing query frees them.
proc missing_paths {delay margin tile_extra} {
  set raw {}
  # find_timing_paths takes the margin in the session's time unit, ps. Given in seconds, as
  # before m2l_top-route-08, it listed only paths under 0 ps.
  foreach path_end [find_timing_paths -path_delay $delay -slack_max [expr {$margin + $tile_extra}] \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend raw [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
      [[$path_end path] pins]]
  }
  set found {}
  foreach path $raw {
    lassign $path endpoint slack pins
    set outputs {}
    set on_tile 0
    foreach pin $pins {
      if {![$pin is_top_level_port]
          && [string match $::env(FLOORPLAN_TILE_MASTER) [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
        set on_tile 1
      }
    }
    if {$slack >= $margin + ($on_tile ? $tile_extra : 0)} {
      continue
    }
    foreach pin [lrange $pins 1 end] {
      if {[llength [get_property $pin clocks]]} {
        break
      }
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        lappend outputs $pin
      }
    }
    lappend found [list $endpoint $slack $outputs]
  }
  return $found
}

# List the clock pins of the registers on port paths of a clock, leaving out the clock gates
proc port_registers {clock} {
  set pins {}
  foreach port [all_inputs -no_clocks] {
    lappend pins {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [all_outputs] {
    lappend pins {*}[get_fanin -to $port -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0} {
      dict set registers [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] && ![string match ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]
        && [dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Measure the mean clk arrival at each corner, in ps
proc measure_means {} {
  sta::worst_slack_cmd max
  foreach corner {ss ff} {
    dict set ::means $corner [mean_clock_arrival clk $corner]
  }
}

# Return how far a clock pin runs ahead of the mean clk arrival, at the worse corner, in ps
proc clock_lead {pin} {
  sta::worst_slack_cmd max
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  set lead -1e9
  foreach corner {ss ff} {
    set lead [expr {max($lead, [dict get $::means $corner] - [dict get $times $corner] * 1e12)}]
  }
  return $lead
}

# Slow the leaf clock buffer of each port register that runs more than ECO_PORT_SKEW ahead
# of the mean clock arrival, as long as a slower flavor is left
set early 0
measure_means
foreach pin [port_registers clk] {
  set lead [clock_lead $pin]
  if {$lead <= $::env(ECO_PORT_SKEW)} {
    continue
  }
  incr early
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  while {$lead > $::env(ECO_PORT_SKEW)
      && [swap_flavor $driver slower [format "%s leads by %.1f ps" [get_full_name $pin] $lead]]} {
    measure_means
    set lead [clock_lead $pin]
  }
  puts [format "eco: %s leads the mean clk arrival by %.1f ps" [get_full_name $pin] $lead]
}
puts "eco: $early port registers ran more than $::env(ECO_PORT_SKEW) ps ahead"

# Swap data cells on each path that misses a margin, in rounds until none is left to swap.
# A setup path has every cell sped up where hold keeps its room, and a hold path has the
# one cell nearest its endpoint slowed where setup keeps its room.
proc repair_paths {delay margin tile_extra direction room_property room} {
  set check [dict get {max setup min hold} $delay]
  for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    # Time every path again before each round, since the Vt recovery saw the incremental
    # update drift after many swaps
    sta::delays_invalid
    set paths [missing_paths $delay $margin $tile_extra]
    set changed 0
    foreach path $paths {
      lassign $path endpoint slack outputs
      foreach pin $outputs {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [get_property $pin $room_property] < $room} {
          continue
        }
        if {[swap_flavor $inst $direction [format "%s at %s %.2f ps" $check $endpoint $slack]]} {
          incr changed
          if {$check eq "hold"} {
            break
          }
        }
      }
    }
    puts "eco: round $round, [llength $paths] $check paths under the margin, $changed cells swapped"
    if {!$changed} {
      break
    }
  }
}
repair_paths max $::env(ECO_SETUP_MARGIN) $::env(ECO_TILE_SETUP_EXTRA) faster slack_min $::env(ECO_HOLD_ROOM)
repair_paths min $::env(ECO_HOLD_MARGIN) $::env(ECO_TILE_HOLD_EXTRA) slower slack_max $::env(ECO_SETUP_ROOM)

# Time the result in full
sta::delays_invalid
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: $swapped cells swapped"

global_connect
save_stage 13_eco_swap
write_def $build/13_eco_swap.def
