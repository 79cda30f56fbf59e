# Synthesis

yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports

# Read cells and macros as black boxes
foreach lib [concat $::env(LIBS_SS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL, with hardened blocks as the black boxes of their views
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $level {*}$blackboxes {*}$::env(SYNTH_RTL)
hierarchy -check -top $level

# Keep the units that placement and the cell counts address
setattr -mod -set keep_hierarchy 1 {*}$::env(SYNTH_KEEP_MODULES)
tee -o $reports/1_synth_hierarchy.rpt select -list-mod A:keep_hierarchy

# Map the RTL to generic gates
synth -top $level -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name registers after the signals they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to DFFHQN, which the scan stage can swap for SDFH
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

# Map logic for delay at SS, with the Vt flavours that the settings allow
set liberty {}
foreach lib $::env(LIBS_SS) {
  foreach flavor $::env(SYNTH_ABC_VTS) {
    if {[string match *_${flavor}_SS_* [file tail $lib]]} {
      lappend liberty -liberty $lib
    }
  }
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $file "set_load $::env(SYNTH_ABC_LOAD)"
close $file
abc -script flow/abc.script -D $::env(SYNTH_ABC_DELAY) -constr $constraints {*}$liberty {*}$dont_use

# Clean up nets and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
opt_clean -purge

# Report and write the netlist
tee -o $reports/1_synth_check.rpt check -assert -mapped
set stat_args {}
foreach lib [concat $::env(LIBS_SS) $::env(SYNTH_MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $reports/1_synth_stat.rpt stat -top $level {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
