# Endpoint slack check

source flow/load.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {![dict exists {ss max ff min} $corner]} {
  error "check endpoints: corner '$corner' is neither ss, for setup, nor ff, for hold"
}
set delay [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $delay]
set label "$mode $check at [string toupper $corner]"

# Time one mode at one corner, with the layout's own parasitics. They are read before the
# constraints, as in sign-off, because the constraints count port budgets from the register
# nearest the mean clock arrival, which only the wired arrivals find.
load_design $::env(CHECK_DB) [list $corner]
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd $delay

# Read every endpoint's slack in ps, or inf where nothing constrains it
set slacks [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin [dict get {max slack_max min slack_min} $delay]]
  if {![string is double -strict $slack]} {
    error "check endpoints: [get_full_name $pin] has slack '$slack'"
  }
  dict set slacks [get_full_name $pin] [expr {$slack > 1e20 ? "inf" : $slack}]
}
if {![dict size $slacks]} {
  error "check endpoints: no endpoint in $::env(CHECK_DB)"
}
set file [open $::env(CHECK_TABLE) w]
puts $file "endpoint\tslack_ps"
dict for {endpoint slack} $slacks {
  puts $file "$endpoint\t$slack"
}
close $file
puts "check endpoints: $label, [dict size $slacks] endpoints of $::env(CHECK_DB) in $::env(CHECK_TABLE)"
if {![info exists ::env(CHECK_REFERENCE)] || $::env(CHECK_REFERENCE) eq ""} {
  exit
}

# Read the closed layout's table
set reference [dict create]
set file [open $::env(CHECK_REFERENCE) r]
set header [gets $file]
if {$header ne "endpoint\tslack_ps"} {
  error "check endpoints: $::env(CHECK_REFERENCE) starts with '$header', not the table's header"
}
set number 1
while {[gets $file line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 2 || !([string is double -strict [lindex $fields 1]] || [lindex $fields 1] eq "inf")} {
    error "check endpoints: $::env(CHECK_REFERENCE) line $number can't be read: '$line'"
  }
  dict set reference {*}$fields
}
close $file
if {![dict size $reference]} {
  error "check endpoints: no endpoint in $::env(CHECK_REFERENCE)"
}

# Compare endpoint by endpoint
set failures {}
set met 0
set lost 0
set worst_loss 0.0
set worst_loss_at ""
set missed_before 0
dict for {endpoint closed} $reference {
  if {![dict exists $slacks $endpoint]} {
    lappend failures "$endpoint is not an endpoint of the checked layout"
    continue
  }
  set now [dict get $slacks $endpoint]
  if {$closed eq "inf"} {
    if {$now ne "inf"} {
      lappend failures "$endpoint was unconstrained and now has [format %.2f $now] ps"
    }
    continue
  }
  if {$closed < 0} {
    incr missed_before
    continue
  }
  incr met
  if {$now eq "inf"} {
    lappend failures "$endpoint met $check with [format %.2f $closed] ps and is now unconstrained"
    continue
  }
  if {$now < $closed} {
    incr lost
    if {$closed - $now > $worst_loss} {
      set worst_loss [expr {$closed - $now}]
      set worst_loss_at $endpoint
    }
  }
  if {$now < 0} {
    lappend failures [format "%s met %s with %.2f ps and misses it by %.2f ps" $endpoint $check $closed [expr {-$now}]]
  }
}
dict for {endpoint slack} $slacks {
  if {![dict exists $reference $endpoint]} {
    lappend failures "$endpoint is an endpoint of the checked layout only"
  }
}

# Report
set worst_closed [tcl::mathfunc::min {*}[lsearch -all -inline -not [dict values $reference] inf] 1e30]
set worst_now [tcl::mathfunc::min {*}[lsearch -all -inline -not [dict values $slacks] inf] 1e30]
puts [format "check endpoints: %s, worst slack %.2f ps in the closed layout and %.2f ps in the checked one" \
  $label $worst_closed $worst_now]
puts "check endpoints: $label, $met of [dict size $reference] endpoints met $check in the closed layout,\
  $missed_before missed it there"
if {$lost} {
  puts [format "check endpoints: %d of them lost slack, at most %.2f ps (%s)" $lost $worst_loss $worst_loss_at]
}
if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  error "check endpoints: FAIL, $label: [llength $failures] endpoints, first [lindex $failures 0]"
}
puts "check endpoints: PASS, $label"
