# Leakage of a level's own cells at TT and SS, with the flavor shares, for the Vt recovery's
# run record. Leakage does not depend on the wires, so no parasitics are read. A macro's
# leakage (SRAMs, and tiles at the top, whose views carry none) is left out, so that each
# level counts only its own cells.

source flow/load.tcl
set db_file $::env(LEAKAGE_DB)
set out $::env(LEAKAGE_OUT)
load_design $db_file {tt ss}
set block [ord::get_db_block]

# Count the logic cells of each flavor, as the Vt mix check counts them
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0 || [dict get $counts other]} {
  error "leakage: $cells logic cells, [dict get $counts other] of no known flavor"
}

# design_power lists internal, switching, leakage and total power, first of the design and then
# of its sequential, combinational, clock, macro and pad cells; the macro and pad groups are
# taken out
set file [open $out w]
puts $file "layout $db_file"
foreach corner {tt ss} {
  set power [sta::design_power [sta::find_scene $corner]]
  set leakage [expr {([lindex $power 2] - [lindex $power 18] - [lindex $power 22]) * 1e6}]
  if {![string is double -strict $leakage] || $leakage <= 0} {
    error "leakage: no leakage read at $corner ($leakage)"
  }
  puts $file [format "leakage_%s_uw %.3f" $corner $leakage]
}
puts $file "logic_cells $cells"
foreach flavor {SLVT LVT RVT} {
  puts $file [format "%s_percent %.2f" $flavor [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
close $file
puts [read [open $out]]
