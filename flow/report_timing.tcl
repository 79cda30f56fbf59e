# Placement reports

source flow/load.tcl
load_design $build/5_place.odb
foreach sdc $::env(FLOW_SDC) {
  read_constraints $sdc
}
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(PLACE_SIGNAL_LAYERS) $::env(PLACE_LAYER_ADJUSTMENT)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Worst paths at each corner
foreach scene {ss ff} {
  report_checks -path_delay max -group_path_count 5 -scenes $scene -fields {slew cap fanout} \
    > $reports/5_place_setup_$scene.rpt
  report_checks -path_delay min -group_path_count 5 -scenes $scene > $reports/5_place_hold_$scene.rpt
}

# Slack, cells, area and Vt mix
set cells 0
set area 0.0
set flavors [dict create L 0 R 0 SL 0]
set scan_flops 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set file [open $reports/5_place_timing.rpt w]
puts $file "level $level"
foreach scene {ss ff} {
  set corner [sta::find_scene $scene]
  set wns [sta::worst_slack_scene $corner max]
  set tns [sta::total_negative_slack_scene_cmd $corner max]
  set hold [sta::worst_slack_scene $corner min]
  puts $file [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    $scene [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}
puts $file [format "cells %d area_um2 %.1f core_um2 %.1f utilization_pct %.1f" \
  $cells $area $core_area [expr {100.0 * $area / $core_area}]]
puts $file [format "vt_lvt %d vt_rvt %d vt_slvt %d slvt_pct %.1f" [dict get $flavors L] \
  [dict get $flavors R] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cells}]]

# Cells by unit
set units [dict create]
foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict incr units $unit
}
foreach unit [lsort [dict keys $units]] {
  puts $file [format "unit %-32s %d" $unit [dict get $units $unit]]
}

# Routability from a global route that is not kept
set log $build/logs/5_place_global_route.log
tee -file $log [list global_route -allow_congestion -congestion_iterations $::env(REPORT_CONGESTION_ITERATIONS) -verbose]
set route [open $log r]
set text [read $route]
close $route
if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> usage overflow]} {
  error "no congestion summary in $log"
}
puts $file "routing_usage_pct $usage overflow $overflow congestion_iterations $::env(REPORT_CONGESTION_ITERATIONS)"
close $file

set file [open $reports/5_place_timing.rpt r]
puts [read $file]
close $file
