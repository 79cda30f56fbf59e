# Threshold flavour check

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
load_design $checkpoint
set block [ord::get_db_block]
set failures {}

# Read the bounds
set slvt_max [expr {[info exists ::env(CHECK_SLVT_MAX)] ? $::env(CHECK_SLVT_MAX) : 0.32}]
set rvt_min [expr {[info exists ::env(CHECK_RVT_MIN)] ? $::env(CHECK_RVT_MIN) : 0.35}]
foreach bound {slvt_max rvt_min} {
  set value [set $bound]
  if {![string is double -strict $value] || $value < 0 || $value > 1} {
    error "check vt: CHECK_[string toupper $bound] is '$value', not a share from 0 to 1"
  }
}

# Count the logic cells by master suffix
set physical_cells {FILLER* DECAP* TAPCELL*}
array set cells {LVT 0 RVT 0 SLVT 0}
set flavours {L LVT R RVT SL SLVT}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set skip 0
  foreach pattern $physical_cells {
    if {[string match $pattern $name]} {
      set skip 1
      break
    }
  }
  if {$skip} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    incr cells([dict get $flavours $suffix])
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
set logic [expr {$cells(LVT) + $cells(RVT) + $cells(SLVT) + [llength $unknown]}]
puts "check vt: $logic logic cells in $checkpoint, $physical filler, decap and tap cells and $macros macros left out"

# Report the shares against their bounds
if {$logic == 0} {
  error "check vt: no logic cells in $checkpoint"
}
foreach item [lrange $unknown 0 9] {
  lappend failures "cell of no known flavour: $item"
}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] logic cells of no known flavour"
}
foreach {flavour low high} [list LVT 0 1 RVT $rvt_min 1 SLVT 0 $slvt_max] {
  set share [expr {double($cells($flavour)) / $logic}]
  puts [format "check vt: %-5s %7d cells  share %.4f  (%.2f to %.2f)" $flavour $cells($flavour) $share $low $high]
  if {$share < $low} {
    lappend failures [format "%s share %.4f below %.2f" $flavour $share $low]
  } elseif {$share > $high} {
    lappend failures [format "%s share %.4f above %.2f" $flavour $share $high]
  }
}

if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  set more [expr {[llength $failures] > 1 ? ", and [expr {[llength $failures] - 1}] more above" : ""}]
  error "check vt: FAIL, [lindex $failures 0]$more"
}
puts "check vt: PASS"
