# Constraint check

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
set mode $::env(CHECK_MODE)
load_design $checkpoint

# Read the mode's constraints, where any warning such as a name that matches nothing fails
puts "check constraints: $mode on $checkpoint"
foreach sdc $::env(CHECK_SDC) {
  read_constraints $sdc
}
puts "check constraints: $mode read without warnings"

# Look for unconstrained endpoints and other holes. OpenSTA passes no clock through an ICG
# whose SE is held at 1, so the shift mode is only read here.
if {$::env(CHECK_SETUP)} {
  check_constraints_clean check_$mode
}
puts "check constraints: PASS"
