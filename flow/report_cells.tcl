# Cell counts by unit

source flow/load.tcl
load_design $build/1_synth.v

# Count leaf cells under each unit and each unit inside it
set counts [dict create]
set total 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set path [split [get_full_name $inst] /]
  incr total
  if {[llength $path] == 1} {
    dict incr counts "(top)"
    continue
  }
  dict incr counts [lindex $path 0]
  if {[llength $path] > 2} {
    dict incr counts "[lindex $path 0]/[lindex $path 1]"
  }
}

set file [open $reports/1_synth_cells.rpt w]
puts $file [format "%-40s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
  puts $file [format "%-40s %8d" $unit [dict get $counts $unit]]
}
puts $file [format "%-40s %8d" total $total]
close $file
puts "cells: $total"
