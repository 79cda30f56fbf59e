# Flat timing of the engine

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_SESSION_DIR)
set tiles $::env(FLAT_TILES)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set clocks $::env(FLAT_CLOCKS)
set check [dict get {ss max ff min} $corner]
set label "flat sta $corner/$mode"
set failures {}
file mkdir $out
set summary [open $out/summary.txt w]

# Write a figure to the summary and the log
proc record {key args} {
  puts $::summary "$key [join $args]"
  flush $::summary
  puts "$::label: $key [join $args]"
}

# Run a command and return the messages that the timer printed
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$result\n$text"
  }
  return $text
}

# Pick out the warning and error lines of a command's messages
proc problems {text} {
  return [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
}

# Note a failure, which the verdict lists
proc fail {message} {
  lappend ::failures $message
  puts "$::label: FAIL $message"
}

# Write the verdict and end the session
proc finish {} {
  foreach failure $::failures {
    record failure $failure
  }
  if {[llength $::failures]} {
    record result FAIL
  } elseif {$::estimate || $::clocks ne "propagated"} {
    record result ESTIMATE
  } else {
    record result PASS
  }
  close $::summary
  exit
}

# Name the session and say whether it is an estimate
record session $corner $mode
record clocks $clocks
if {$top_spef eq "" && $tile_spef eq ""} {
  set estimate 1
  puts [string repeat # 78]
  puts "# ESTIMATE: no SPEF is read, so every wire counts as zero. These figures are"
  puts "# no sign-off result and a final run must name both levels' SPEF."
  puts [string repeat # 78]
  record inputs estimate
} elseif {$top_spef eq "" || $tile_spef eq ""} {
  error "$label: give the SPEF of both levels or of neither"
} else {
  set estimate 0
  record inputs extracted
}
if {$clocks ne "propagated"} {
  puts "# ESTIMATE: ideal clocks, so no figure here is a sign-off result."
}

# Read the corner's cell and SRAM libraries
# STA-1212 is the kit's own note on its output-port timing groups, as in flow/load.tcl.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Read both netlists and link the top
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set link_messages [captured {link_design m2l_top}]
record netlists $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)

# Sort the instances without a Liberty cell
# Tap and filler cells are written without pins and have no Liberty view, so a black box
# with no pin is physical only. Any other black box is a cell or module that did not link.
set physical {}
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {[llength [get_pins -quiet -of_objects $inst]]} {
    dict lappend unlinked $cell [get_full_name $inst]
  } else {
    dict incr physical $cell
  }
}
$iterator finish
dict for {cell count} $physical {
  record physical_only $cell $count
}
dict for {cell instances} $unlinked {
  fail "$cell does not link ([llength $instances] instances, such as [lindex $instances 0])"
}

# Accept only the black-box notes of physical cells from the link
set lines {}
foreach line [problems $link_messages] {
  if {![regexp {module (\S+) not found} $line -> cell] || ![dict exists $physical $cell]} {
    lappend lines [string trim $line]
  }
}
if {[llength $lines]} {
  puts [join [lrange $lines 0 9] \n]
  fail "link: [llength $lines] warnings or errors, the first: [lindex $lines 0]"
}
record leaf_instances [sta::network_leaf_instance_count]

# Check the tile instances
foreach tile $tiles {
  set inst [get_cells -quiet $tile]
  if {$inst eq "" || [get_property $inst ref_name] ne "m2l_tile"} {
    fail "$tile is no m2l_tile instance of the top"
  }
}
foreach inst [get_cells -quiet -filter "ref_name == m2l_tile" *] {
  if {[get_full_name $inst] ni $tiles} {
    fail "[get_full_name $inst] is an m2l_tile instance that the run was not given"
  }
}

# Name the design that a SPEF was written for
proc spef_design {file} {
  set channel [open $file r]
  set design ""
  for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
      break
    }
  }
  close $channel
  return $design
}

# Count the loads on a driver's net, across the hierarchy; a name that is not found counts as loaded
proc driver_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

# Read the top's SPEF, then the tile's once for each instance
if {!$estimate} {
  set reads [list [list $top_spef m2l_top {}]]
  foreach tile $tiles {
    lappend reads [list $tile_spef m2l_tile $tile]
  }
  foreach read $reads {
    lassign $read file design path
    set where [expr {$path eq "" ? "the top" : $path}]
    set found [spef_design $file]
    if {$found ne $design} {
      fail "$file is written for '$found', not $design, and can't be read for $where"
      continue
    }
    set command [expr {$path eq "" ? [list read_spef $file] : [list read_spef -path $path $file]}]
    if {[catch {captured $command} messages]} {
      puts $messages
      fail "$file for $where could not be read"
      continue
    }
    set lines [problems $messages]
    if {[llength $lines]} {
      puts [join [lrange $lines 0 9] \n]
      fail "$file for $where: [llength $lines] warnings or errors while reading"
    } else {
      record spef $where $file
    }
  }

  # Allow only drivers without a load to go unannotated
  # Extraction writes no net for an output that drives nothing (the tree's dummy loads, scan
  # ports before stitching), so such drivers are counted apart. The search stops at 100 loaded
  # drivers, because each name costs a lookup and a SPEF that misses many nets fails anyway.
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts $text
    fail "report_parasitic_annotation gave no driver counts"
  } elseif {![llength $failures]} {
    set loaded {}
    set floating 0
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      if {[driver_loads $name]} {
        lappend loaded $name
        if {[llength $loaded] >= 100} {
          break
        }
      } else {
        incr floating
      }
    }
    record unannotated_drivers $missing partially $partial with_load [llength $loaded]
    if {[llength $loaded]} {
      set file [open $out/unannotated.rpt w]
      puts $file $text
      close $file
      fail "[expr {[llength $loaded] < 100 ? [llength $loaded] : "100 or more"}] drivers with loads are not or not fully annotated, such as [lindex $loaded 0], see $out/unannotated.rpt"
    }
  }
}

# Time no design that did not link or annotate
if {[llength $failures]} {
  finish
}

# Read the top's constraints
# With propagated clocks the port budgets must count from the tree's mean arrival, which the
# SDC's at_mean_arrival measures only once clock_tree_built is set.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set lines [problems [captured [list read_sdc $::env(FLAT_SDC)]]]
if {[llength $lines]} {
  puts [join [lrange $lines 0 9] \n]
  fail "$::env(FLAT_SDC): [llength $lines] warnings or errors while reading"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
record sdc $::env(FLAT_SDC)

# Count the registers that no rising clock edge reaches, which stay untimed
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in the shift mode
# the registers behind the gates are among them. Every register of the design takes the rising
# edge, which is why only that edge is looked at.
set arrival [dict get {max arrival_max_rise min arrival_min_rise} $check]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [get_property $pin $arrival]
  if {![string is double -strict $time] || abs($time) > 1e15} {
    incr unclocked
  }
}
record unclocked_registers $unclocked

# Report the slack of the corner's check
set kind [dict get {max setup min hold} $check]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set violations [sta::endpoint_violation_count $check]
record ${kind}_wns_ps [format %.1f $worst]
record ${kind}_tns_ps [format %.1f $total]
record ${kind}_failing_endpoints $violations
if {$worst < 0} {
  fail "$kind slack [format %.1f $worst] ps, $violations failing endpoints"
}
report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/worst_paths.rpt

# Find the worst path into and out of each tile
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set boundary_report $out/boundary_paths.rpt
file delete $boundary_report
foreach tile $tiles {
  set inst [get_cells -quiet $tile]
  if {$inst eq ""} {
    continue
  }
  foreach {direction port_direction} {into input out_of output} {
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == $port_direction"] {
      if {[get_property $pin lib_pin_name] ni $clock_ports} {
        lappend pins $pin
      }
    }
    set ends [find_timing_paths -through $pins -path_delay $check -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      record boundary $tile $direction none
      continue
    }
    set end [lindex $ends 0]
    set slack [format %.1f [get_property $end slack]]
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    record boundary $tile $direction $slack $start $endpoint
    sta::redirect_file_append_begin $boundary_report
    puts "# $tile $direction"
    sta::report_path_end $end
    sta::redirect_file_end
  }
}

# Compare the mean clk arrival at each tile's registers with the spine's
# Registers count by the side of the corner's check, late at SS and early at FF, and those that
# no edge reaches are left out.
if {$clocks ne "propagated"} {
  record clock_alignment not measured with ideal clocks
} else {
  set sums {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set time [get_property $pin $arrival]
    if {[get_property [get_property $inst liberty_cell] is_memory]
        || ![string is double -strict $time] || abs($time) > 1e15} {
      continue
    }
    set name [get_full_name $inst]
    set group spine
    foreach tile $tiles {
      if {[string first $tile/ $name] == 0} {
        set group $tile
        break
      }
    }
    if {![dict exists $sums $group]} {
      dict set sums $group {0.0 0}
    }
    lassign [dict get $sums $group] sum count
    dict set sums $group [list [expr {$sum + $time}] [incr count]]
  }
  if {![dict exists $sums spine]} {
    fail "clock alignment: no spine register on clk"
  } else {
    lassign [dict get $sums spine] sum count
    set spine_mean [expr {$sum / $count}]
    record clock_mean spine [format %.1f $spine_mean] registers $count
    foreach tile $tiles {
      if {![dict exists $sums $tile]} {
        fail "clock alignment: no register of $tile on clk"
        continue
      }
      lassign [dict get $sums $tile] sum count
      set offset [expr {$sum / $count - $spine_mean}]
      record clock_mean $tile [format %.1f [expr {$sum / $count}]] registers $count \
        offset [format %.1f $offset]
      if {abs($offset) > $::env(FLAT_ALIGN_MAX_PS)} {
        fail "clock alignment: $tile registers are clocked [format %.1f $offset] ps from the spine's mean, over $::env(FLAT_ALIGN_MAX_PS)"
      }
    }
  }
}

finish
