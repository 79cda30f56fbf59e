# Session setup shared by the stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
proc load_libraries {{corners {ss ff}}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  # Both corners read the typical SRAM views, and the FF RVT gates carry XOR arcs of another
  # type than SS, so these two notes are expected
  suppress_message STA 1140
  suppress_message STA 1111

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LEVEL_LEFS)] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set key LIBS_[string toupper $corner]
    foreach lib [concat $::env($key) $::env(MACRO_LIBS) $::env(LEVEL_$key)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a netlist or a checkpoint of this level
proc load_design {checkpoint {corners {ss ff}}} {
  load_libraries $corners
  if {[file extension $checkpoint] eq ".v"} {
    read_verilog $checkpoint
    link_design $::env(LEVEL)
  } else {
    read_db $checkpoint
  }
  source $::env(LAYER_RC_TCL)
}

# Read an SDC and stop on any warning, so that a name that matches nothing is an error
proc read_constraints {sdc} {
  set log $::env(BUILD_DIR)/logs/[file rootname [file tail $sdc]].read.log
  tee -file $log [list read_sdc $sdc]
  set file [open $log r]
  set text [read $file]
  close $file
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
  if {[llength $problems]} {
    puts [join $problems \n]
    error "$sdc: [llength $problems] warnings or errors while reading constraints"
  }
}

# Run check_setup and stop on anything it finds, such as an unconstrained endpoint
proc check_constraints_clean {label} {
  set log $::env(BUILD_DIR)/logs/$label.check_setup.log
  tee -file $log {check_setup -verbose}
  set file [open $log r]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "$label: check_setup is not clean"
  }
  puts "$label: check_setup clean"
}

# Write a stage checkpoint and its netlist
proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_verilog $::env(BUILD_DIR)/$name.v
}
