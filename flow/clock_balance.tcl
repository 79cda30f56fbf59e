# Clock balancing shared by the top's stages: sorting the clk registers into branches, and
# delay buffers ahead of a branch. The caller sets ::block, ::db and ::dbu, and gives the
# arrival of a pin at SS in ps by a procedure of its own.

# Place a new buffer between two nets. The nets take names of their own, because OpenSTA's
# SPEF reader cannot annotate a net that has the same name as an instance.
proc balance_add_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Insert delay buffers of a master ahead of a cell's input pin, beside the cell, and return
# the new cells
proc balance_delay_ahead {name pin count prefix master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "clock balance: no cell $name"
  }
  lassign [$inst getLocation] x y
  set iterm [$inst findITerm $pin]
  set added {}
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set input [$iterm getNet]
    set output [odb::dbNet_create $::block ${prefix}_${buffer}_net]
    $iterm disconnect
    lappend added [balance_add_buffer ${prefix}_$buffer [$::db findMaster $master] \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $input $output]
    $iterm connect $output
    if {$buffer == 0} {
      lappend ::balance_moves [list [$input getName] $name $pin ${prefix}_0 A]
    }
  }
  return $added
}

# Insert a chain of delay buffers of a master between a net and the clock pins of some of its
# registers, beside the first of them, and move those pins to the chain's end. The net's other
# loads, such as the buffers of a lower tree level, keep their arrival.
proc balance_delay_split {net_name registers count prefix master} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock balance: no net $net_name"
  }
  set first [$::block findInst [lindex $registers 0]]
  lassign [$first getLocation] x y
  set input $net
  set added {}
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set output [odb::dbNet_create $::block ${prefix}_${buffer}_net]
    lappend added [balance_add_buffer ${prefix}_$buffer [$::db findMaster $master] \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $input $output]
    set input $output
  }
  foreach name $registers {
    set iterm [[$::block findInst $name] findITerm CLK]
    if {[$iterm getNet] ne $net} {
      error "clock balance: $name/CLK is not on $net_name"
    }
    $iterm disconnect
    $iterm connect $input
  }
  lappend ::balance_moves [list $net_name [lindex $registers 0] CLK ${prefix}_0 A]
  return $added
}

# Return the clock gate above a register, the column of its spine net where it hangs below a
# spine net, or ""
proc balance_register_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clk_spine(\d)_net$} [$net getName] -> column]} {
      return $column
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    if {[$source findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Sort the clk registers into each column's free registers (::free_registers, by column) and
# each gate's registers (::gated_registers, by gate), and the gates on each column's gate net
# (::column_gates, by column)
proc balance_sort_branches {register_master} {
  set ::free_registers {}
  set ::gated_registers {}
  set ::column_gates {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        if {[regexp {^clk_gates(\d)_net$} [$net getName] -> column]} {
          dict lappend ::column_gates $column [$inst getName]
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    } elseif {$master eq $register_master} {
      set branch [balance_register_branch $inst]
      if {[string is integer -strict $branch]} {
        dict lappend ::free_registers $branch [$inst getName]
      } elseif {$branch ne ""} {
        dict lappend ::gated_registers $branch [$inst getName]
      }
    }
  }
}

# Return the branches of a column, each as a name, its arrival at SS in ps and the input pins
# that delay it. A tile's registers are its pin's arrival plus the tile's insertion delay.
proc balance_column_branches {column arrival tile_insertion} {
  set branches {}
  set tile_arrival 0.0
  foreach row {n s} {
    set tile_arrival [expr {$tile_arrival + [$arrival u_tile_$row$column/clk] / 2}]
  }
  dict set branches tiles [list [expr {$tile_arrival + $tile_insertion}] \
    [list [list clk_drive_u_tile_n$column A] [list clk_drive_u_tile_s$column A]]]
  set total 0.0
  set names [dict get $::free_registers $column]
  foreach name $names {
    set total [expr {$total + [$arrival $name/CLK]}]
  }
  dict set branches free [list [expr {$total / [llength $names]}] [list [list clk_spine$column A]]]
  if {[dict exists $::column_gates $column]} {
    foreach gate [dict get $::column_gates $column] {
      if {![dict exists $::gated_registers $gate]} {
        continue
      }
      set total 0.0
      set names [dict get $::gated_registers $gate]
      foreach name $names {
        set total [expr {$total + [$arrival $name/CLK]}]
      }
      dict set branches $gate [list [expr {$total / [llength $names]}] [list [list $gate CLK]]]
    }
  }
  return $branches
}

# Return the latest arrival among some branches
proc balance_latest {branches} {
  return [tcl::mathfunc::max {*}[lmap branch [dict values $branches] {lindex $branch 0}]]
}

# Delay every branch that runs at least half a step ahead of a target, one delay buffer for
# each step, and return how many were inserted. The target stays fixed over the rounds, so that
# a branch that a buffer takes past it does not pull the others after it.
proc balance_branches {label branches target step master prefix} {
  set inserted 0
  dict for {name branch} $branches {
    lassign $branch time loads
    set count [expr {max(0, round(($target - $time) / $step))}]
    puts [format "clock balance: %s: %s at %.1f ps, %.1f ps before the target, %d delay buffers" \
      $label $name $time [expr {$target - $time}] $count]
    if {$count} {
      foreach load $loads {
        if {[lindex $load 0] eq "split"} {
          lassign $load - net_name registers
          balance_delay_split $net_name $registers $count ${prefix}_[incr ::balance_index] $master
        } else {
          lassign $load inst pin
          balance_delay_ahead $inst $pin $count ${prefix}_[incr ::balance_index] $master
        }
        incr inserted $count
      }
    }
  }
  return $inserted
}
set balance_index 0

# Each delay chain's first buffer takes the place of one load pin on the net that fed it: the
# net, the cell and pin that it replaced, and the buffer and its pin, for timing the edits on
# the routed nets' parasitics
set balance_moves {}

# Return every leaf of the clk tree as a branch: its column, the mean arrival at SS of its
# registers, what delays it and its kind (leaf, tile or sram). A net that clocks registers and
# nothing else is delayed at its driver's clock input. On a net that also clocks buffers or
# gates, a chain of delay buffers is split off for its registers alone. A tile counts at its
# pin's arrival plus the tile's insertion delay. An SRAM counts at its clock pin's arrival plus
# sram_lead, so that it lands that far ahead of the registers around it.
proc balance_leaf_branches {arrival tile_insertion register_master sram_lead} {
  set column_of {}
  dict for {column names} $::free_registers {
    foreach name $names {
      dict set column_of $name $column
    }
  }
  dict for {column gates} $::column_gates {
    foreach gate $gates {
      if {[dict exists $::gated_registers $gate]} {
        foreach name [dict get $::gated_registers $gate] {
          dict set column_of $name $column
        }
      }
    }
  }

  # Group the registers by leaf net
  set leaves {}
  set mixed 0
  dict for {name column} $column_of {
    set net [[[$::block findInst $name] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $name
  }
  set branches {}
  dict for {net_name names} $leaves {
    set net [$::block findNet $net_name]
    # The tree builder hangs dummy loads, cells whose output drives nothing, on some leaves
    set pure 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] getName] eq $register_master} {
        continue
      }
      set output [$load findITerm Y]
      if {$output eq "NULL"} {
        set pure 0
      } elseif {[$output getNet] ne "NULL"} {
        foreach other [[$output getNet] getITerms] {
          if {[$other isInputSignal]} {
            set pure 0
          }
        }
      }
    }
    set driver [[$net getFirstOutput] getInst]
    set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
    set total 0.0
    foreach name $names {
      set total [expr {$total + [$arrival $name/CLK]}]
    }
    if {!$pure || [regexp {^clk_(tap|spine|gates)\d$} [$driver getName]]} {
      incr mixed
      set delays [list [list split $net_name [lsort $names]]]
    } else {
      set delays [list [list [$driver getName] $input]]
    }
    dict set branches $net_name [list [dict get $column_of [lindex $names 0]] \
      [expr {$total / [llength $names]}] $delays leaf]
  }
  puts "clock balance: [dict size $branches] leaves, $mixed of them on nets that also clock buffers or gates"

  # Tiles
  foreach column {0 1 2 3} {
    foreach row {n s} {
      dict set branches tile_$row$column [list $column \
        [expr {[$arrival u_tile_$row$column/clk] + $tile_insertion}] [list [list clk_drive_u_tile_$row$column A]] tile]
    }
  }

  # SRAMs, by their clock pins, with the mean arrival of the registers on their inputs for the log
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match $::env(FLOORPLAN_TILE_MASTER) [$master getName]]} {
      continue
    }
    set driver ""
    set clock_pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match clk_* [$net getName]] && [$net getFirstOutput] ne "NULL"} {
        if {$driver ne "" && [[$net getFirstOutput] getInst] ne $driver} {
          error "clock balance: the clock pins of [$inst getName] have more than one driver"
        }
        set driver [[$net getFirstOutput] getInst]
        lappend clock_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$driver eq ""} {
      error "clock balance: no clock driver found for [$inst getName]"
    }
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![llength [get_property $pin clocks]]} {
        lappend inputs $pin
      }
    }
    set total 0.0
    set count 0
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      set register [sta::sta_to_db_inst $cell]
      if {$register eq "NULL"} {
        continue
      }
      set name [$register getName]
      if {[dict exists $column_of $name]} {
        set total [expr {$total + [$arrival $name/CLK]}]
        incr count
      }
    }
    if {!$count} {
      error "clock balance: no clocked register found on the inputs of [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set column 0
    foreach bound $::bounds {
      if {$x / double($::dbu) > $bound} {
        incr column
      }
    }
    set own 0.0
    foreach pin $clock_pins {
      set own [expr {$own + [$arrival $pin] / [llength $clock_pins]}]
    }
    puts [format "clock balance: %s clocked at %.1f ps, %.1f ps ahead of its %d registers at SS" \
      [$inst getName] $own [expr {$total / $count - $own}] $count]
    dict set branches [$inst getName] [list $column [expr {$own + $sram_lead}] [list [list [$driver getName] A]] sram]
  }
  return $branches
}

# Return the median of some numbers
proc balance_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
