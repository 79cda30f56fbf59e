# Damaged copies of a recovered layout

source flow/load.tcl
set fault $::env(VT_FAULT)
if {$fault ni {setup hold slvt_share}} {
  error "damage: VT_FAULT is '$fault', not setup, hold or slvt_share"
}

# Time the functional mode at the fault's corner
set corner [dict get {setup ss hold ff slvt_share ss} $fault]
load_design $::env(VT_FAULT_START) [list $corner]
read_spef $::env(VT_FAULT_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(FUNC_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Swap one cell to another flavor
proc swap_to {inst flavor {say 1}} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> base old] || $old eq $flavor} {
    return 0
  }
  set master [$::db findMaster $base$flavor]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    return 0
  }
  if {$say} {
    puts "damage: [$inst getName] from _$old to _$flavor"
  }
  return 1
}

# Swap the data cell with the least slack that can change flavor, again until a path misses:
# to RVT for setup, to SLVT for hold
proc break_slack {delay flavor} {
  set property [dict get {max slack_max min slack_min} $delay]
  for {set swapped 0} {$swapped < 50} {incr swapped} {
    set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts [format "damage: worst %s slack %.2f ps" $delay $slack]
    if {$slack < 0} {
      return
    }
    set worst 1e30
    set chosen NULL
    foreach inst [get_cells *] {
      set cell [sta::sta_to_db_inst $inst]
      set name [[$cell getMaster] getName]
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> old]
          || $old eq $flavor} {
        continue
      }
      set least 1e30
      set clocked 0
      foreach pin [get_pins -of_objects $inst] {
        if {[llength [get_property $pin clocks]] && [get_property $pin direction] eq "output"} {
          set clocked 1
        }
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value < $least} {
          set least $value
        }
      }
      if {!$clocked && $least < $worst} {
        set worst $least
        set chosen $cell
      }
    }
    if {$chosen eq "NULL" || ![swap_to $chosen $flavor]} {
      error "damage: no data cell can be swapped to $flavor"
    }
  }
  error "damage: 50 swaps left every $delay path met"
}

switch $fault {
  setup {
    # The most critical cells swapped to RVT by hand
    break_slack max R
  }
  hold {
    # The cells with the least hold slack swapped to SLVT
    break_slack min SL
  }
  slvt_share {
    # 40% of the logic cells swapped to SLVT, beyond the specification's 32%
    set logic 0
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
      }
      incr logic
      lappend cells $inst
    }
    set goal [expr {round(0.4 * $logic)}]
    set swapped 0
    foreach inst $cells {
      if {$swapped >= $goal} {
        break
      }
      if {[swap_to $inst SL 0]} {
        incr swapped
      }
    }
    if {$swapped < $goal} {
      error "damage: only $swapped of $goal cells could be swapped to SLVT"
    }
    puts "damage: $swapped of $logic logic cells swapped to SLVT"
  }
}

# Save the damaged copy
write_db $::env(VT_FAULT_DB)
puts "damage: $::env(VT_FAULT_DB)"
