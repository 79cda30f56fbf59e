# Supply connection check

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
load_design $checkpoint
set block [ord::get_db_block]
set failures {}

# Check that every supply pin of every instance sits on a supply net of its kind
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "check supply: $pins supply pins in $checkpoint"

# Check that each supply net has pins and a connected grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "[$net getName] has no block pin"
  }
  set log $build/logs/check_supply_[$net getName].log
  if {[catch {check_power_grid -net [$net getName] -error_file $log} message]} {
    lappend failures "[$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  error "check supply: [llength $failures] problems"
}
puts "check supply: PASS"
