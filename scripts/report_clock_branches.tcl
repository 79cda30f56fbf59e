# Clock arrivals of the top's clk registers by tile column and by gated branch, the port
# registers' distance from the mean, and the worst paths, at one corner and in one mode
#
# CHECK_DB       database (default the level's final stage)
# CHECK_SPEF     extracted parasitics of that database
# CHECK_CORNER   ss or ff; ss reads late arrivals and setup, ff early arrivals and hold
# CHECK_SDC      the mode's constraints (default FUNC_SDC)
# REPORT_PATHS   how many worst paths to list (default 20)

source flow/load.tcl
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  error "report clock branches: CHECK_CORNER must be ss or ff, not '$corner'"
}
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$::env(FINAL_STAGE).odb"}]
load_design $checkpoint [list $corner]
# The parasitics come before the constraints, as in sign-off, so that the port budgets count
# from the register that the wired arrivals put nearest the mean
if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
  error "report clock branches: CHECK_SPEF names no file"
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FUNC_SDC)}]
foreach sdc $sdc_files {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
puts "report clock branches: $level at $corner on $checkpoint with $::env(CHECK_SPEF) and $sdc_files"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]

# Column bounds: midway between the tile columns, as the clock tree stage draws them
set columns {}
foreach column {0 1 2 3} {
  set inst [$block findInst u_tile_n$column]
  if {$inst eq "NULL"} {
    error "report clock branches: no tile u_tile_n$column"
  }
  set box [$inst getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set bounds {}
foreach column {0 1 2} {
  lappend bounds [expr {([lindex $columns $column] + [lindex $columns [expr {$column + 1}]]) / 2}]
}
proc column_of {x} {
  set column 0
  foreach bound $::bounds {
    if {$x > $bound} {
      incr column
    }
  }
  return $column
}

# Return the clock gate above a clock pin, or "free", walking up through buffers
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

# Collect the clk registers, leaving out the macros
set groups {}
set all_times {}
set unclocked 0
set pin_time {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set time [get_property $pin $property]
  if {![string is double -strict $time] || [string match -nocase *inf* $time]} {
    # In shift mode OpenSTA passes no edge through a clock gate whose enable is held at 1
    incr unclocked
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set column [column_of [expr {$x / double($dbu)}]]
  set branch [branch_of [sta::sta_to_db_pin $pin]]
  dict lappend groups [list $column [expr {$branch eq "free" ? "free" : "gated"}] $branch] $time
  lappend all_times $time
  dict set pin_time [get_full_name $pin] $time
}
if {![llength $all_times]} {
  error "report clock branches: no clk register found"
}
proc stats {times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] $mean [lindex $times end]]
}
puts "clk registers with no clk arrival in this mode: $unclocked"
lassign [stats $all_times] count low mean high
puts [format "clk registers: %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $count $low $high $mean [expr {$high - $low}]]

# By column, free registers and each gated branch
puts [format "%-6s %-5s %-46s %6s %8s %8s %8s %9s" column kind branch count min_ps mean_ps max_ps vs_free]
foreach column {0 1 2 3} {
  set free_key [list $column free free]
  set free_mean {}
  if {[dict exists $groups $free_key]} {
    set free_mean [lindex [stats [dict get $groups $free_key]] 2]
  }
  foreach key [lsort [dict keys $groups [list $column *]]] {
    lassign $key c kind branch
    lassign [stats [dict get $groups $key]] n lo mn hi
    set offset [expr {$free_mean eq "" ? "-" : [format "%+.1f" [expr {$mn - $free_mean}]]}]
    puts [format "%-6d %-5s %-46s %6d %8.1f %8.1f %8.1f %9s" $column $kind $branch $n $lo $mn $hi $offset]
  }
}

# Port registers against the mean over all registers
set port_pins {}
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_pins [get_full_name [$pin instance]] 1
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    dict set port_pins [get_full_name [$pin instance]] 1
  }
}
set worst 0.0
set worst_name ""
set port_count 0
foreach name [dict keys $port_pins] {
  if {![dict exists $pin_time $name/CLK]} {
    continue
  }
  incr port_count
  set offset [expr {[dict get $pin_time $name/CLK] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
puts [format "port registers: %d, farthest from the mean %+.1f ps at %s" $port_count $worst $worst_name]

# Arrivals along the trunk: the root, the west and east nodes and the taps
puts [format "%-28s %8s" trunk_pin arrival_ps]
foreach name {clk_trunk_root clk_trunk_west clk_trunk_east clk_tap0 clk_tap1 clk_tap2 clk_tap3
    clk_spine0 clk_spine1 clk_spine2 clk_spine3} {
  set pin [get_pins -quiet $name/Y]
  if {![llength $pin]} {
    error "report clock branches: no trunk buffer $name"
  }
  puts [format "%-28s %8.1f" $name/Y [get_property $pin $property]]
}

# The worst paths of the corner's check, over all path groups
set count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 20}]
set delay [dict get {ss max ff min} $corner]
puts "worst $count [dict get {ss setup ff hold} $corner] paths:"
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format summary
