# ECO that adds cells on the routed layout: clock delay buffers where the extracted arrivals
# call for them, and hold buffers, each routed incrementally
#
# The routed layout's parasitics are read from the SPEF that a session of its own extracted.
# Extracting here would drop the router's patches from every wire, and the detailed router
# then sees about 450,000 violations in the unchanged wiring in its first pass.

source flow/load.tcl
source flow/clock_balance.tcl
load_design $build/11_final.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
foreach corner {ss ff} {
  read_spef -corner $corner $build/11_final.spef
}
report_worst_slack -max
report_tns
report_worst_slack -min
set block [ord::get_db_block]
set db [ord::get_db]

# Return the clk arrival of a pin at SS, in ps
proc arrival_ss {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times clk]} {
    error "eco: $pin has no clk arrival"
  }
  return [expr {[dict get $times clk ss] * 1e12}]
}

# Note every cell's master and place, to find what the edits change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -start_incremental

# Clock: every leaf of the clk tree, tile and SRAM is brought to within half a step of a common
# target, the latest branch less half a step. Each column is first delayed at its tap by the
# whole steps that take its median branch to the target, and each branch then by the steps
# left. The arrivals are read once, on the extracted layout.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set centres {}
foreach column {0 1 2 3} {
  set box [[$block findInst u_tile_n$column] getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set bounds {}
foreach column {0 1 2} {
  lappend bounds [expr {([lindex $centres $column] + [lindex $centres [expr {$column + 1}]]) / 2}]
}
set file [open $::env(TILE_DIR)/views/clock_insertion_ss.txt r]
set tile_insertion [string trim [read $file]]
close $file
balance_sort_branches $::env(SCAN_FLOP)
set branches [balance_leaf_branches arrival_ss $tile_insertion $::env(SCAN_FLOP) $::env(ECO_SRAM_LEAD)]
set step $::env(ECO_DELAY_STEP)
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
# The SRAMs follow the target and set no part of it
set latest {}
dict for {name branch} $branches {
  if {[lindex $branch 3] ne "sram"} {
    lappend latest [lindex $branch 1]
  }
}
set target [expr {[tcl::mathfunc::max {*}$latest] - $step / 2.0}]
set clock_buffers 0
foreach column {0 1 2 3} {
  set times {}
  foreach branch [dict values $branches] {
    if {[lindex $branch 0] == $column && [lindex $branch 3] ne "sram"} {
      lappend times [lindex $branch 1]
    }
  }
  set median [balance_median $times]
  set shift [expr {max(0, round(($target - $median) / $step))}]
  puts [format "eco: column %d: %d branches, median %.1f ps, %.1f ps before the target of %.1f ps, %d delay buffers at its tap" \
    $column [llength $times] $median [expr {$target - $median}] $target $shift]
  if {$shift} {
    balance_delay_ahead clk_tap$column A $shift eco_clk_delay_tap$column $::env(ECO_DELAY_BUFFER)
    incr clock_buffers $shift
  }
  set column_branches {}
  dict for {name branch} $branches {
    lassign $branch branch_column time loads
    if {$branch_column == $column} {
      dict set column_branches $name [list [expr {$time + $shift * $step}] $loads]
    }
  }
  incr clock_buffers [balance_branches "column $column" $column_branches $target $step \
    $::env(ECO_DELAY_BUFFER) eco_clk_delay_c$column]
}
puts "eco: $clock_buffers clock delay buffers"

# Each delay chain's first buffer stands where the pin that it replaced stood, so it takes that
# pin's node in the routed net's parasitics, and with it the wire delay and slew that the pin
# saw. Without this the buffer's input sat on its driver, which read a hold path between two
# columns 19 ps better than the routed result (m2l_top-route-07).
set moves_file $build/12_eco_moves.tsv
set file [open $moves_file w]
set moved 0
foreach move $::balance_moves {
  if {[dict exists $nets_before [lindex $move 0]]} {
    puts $file [join $move \t]
    incr moved
  }
}
close $file
puts "eco: $moved pins move in the routed nets' parasitics"
exec python3 flow/spef_rename.py $build/11_final.spef $moves_file $build/12_eco_moved.spef >@ stdout
foreach corner {ss ff} {
  read_spef -corner $corner $build/12_eco_moved.spef
}

# The new clock nets carry no extracted parasitics. Give each the clock wire capacitance of its
# pins' half perimeter, so that hold repair sees their delay, and the timing stage after routing
# judges the result again.
set clock_wire_cap $::env(ECO_CLOCK_WIRE_CAP)
set estimated 0
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set_load [expr {$length * $clock_wire_cap}] [get_nets [$net getName]]
  incr estimated
}
puts "eco: wire capacitance estimated on $estimated new clock nets"

# Hold: buffers on the paths under the margin at FF
repair_timing -hold -hold_margin $::env(ECO_HOLD_BUFFER_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)

# A path into a tile takes ECO_TILE_HOLD_EXTRA more, because the tile's timing view holds its
# own delays without the top's on-chip variation, which flat timing applies. Each such pin under
# the margin gets a hold buffer ahead of it, beside the pin, where its setup keeps its room.
set tile_margin [expr {$::env(ECO_HOLD_BUFFER_MARGIN) + $::env(ECO_TILE_HOLD_EXTRA)}]
set tile_buffers 0
set tile_inputs {}
foreach inst [$block getInsts] {
  if {[string match $::env(FLOORPLAN_TILE_MASTER) [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tile_inputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach name $tile_inputs {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $tile_margin} {
      continue
    }
    if {[get_property $pin slack_max] < $::env(ECO_SETUP_ROOM)} {
      puts [format "eco: %s at %.2f ps of hold keeps its setup room, no buffer" $name $slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set buffer eco_tile_hold_$tile_buffers
    insert_buffer -buffer_cell $::env(ECO_TILE_HOLD_BUFFER) -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco: %s at %.2f ps of hold, %s ahead of it" $name $slack $buffer]
    incr tile_buffers
    incr added
  }
  if {!$added} {
    break
  }
}
puts "eco: $tile_buffers hold buffers ahead of tile pins under $tile_margin ps"

# Legalize the new and resized cells with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net with a pin on a cell that was added, resized or moved
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
# Route every signal wire again from the stored guides unless ECO_ROUTE_SCOPE = changed. A
# router pass over the unchanged routed top, with no edit at all, finds 363 M1 and M2 spacing
# violations between the clock nets' pin access and the supply rails, which sign-off's deck
# does not, and a second pass removes none of them. Routing only the changed nets therefore
# leaves about 400 violations after the first pass, falling slowly.
if {$::env(ECO_ROUTE_SCOPE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
} elseif {$::env(ECO_ROUTE_SCOPE) ne "changed"} {
  error "eco: ECO_ROUTE_SCOPE is '$::env(ECO_ROUTE_SCOPE)', not all or changed"
}
puts "eco: [dict size $nets] nets routed again"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/12_eco_congestion.rpt

# Route, and where the router finds a pin of an unchanged net without an access point, destroy
# that net's wires too and route again
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/12_eco_drc.rpt \
      -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    error "eco: detailed routing stopped in attempt $attempt: $message"
  }
  global_route -start_incremental
  foreach {match name} $pins {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    puts "eco: $name has no access point, so [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
write_db $build/12_eco_routed.odb
set antennas [check_antennas -report_file $reports/12_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
save_stage 12_eco
if {$violations > 0 || $antennas > 0} {
  error "eco: $violations routing and $antennas antenna violations, see $reports/12_eco_drc.rpt"
}
