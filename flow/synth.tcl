# Flat synthesis of sga to ASAP7 at the slow corner, or by instance for the count by unit
yosys -import

set build $::env(BUILD)
set top $::env(TOP)
set cell_libs $::env(CELL_LIBS)
set macro_libs $::env(MACRO_LIBS)

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# Kit cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The count by unit keeps the hierarchy, so that every instance is mapped
# alone. Nothing is shared or folded across its ports, and its total runs
# above the flat netlist's.
set keep_hierarchy [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]

# Sources
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach define $::env(DEFINES) {
  lappend slang_args -D $define
}
if {$keep_hierarchy} {
  lappend slang_args --keep-hierarchy
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis by module, so that each register is named in its own
# module before flattening. Flattening first lets a parent's port wire name
# the register, and the synchronisers then lose their stage names.
synth -top $top -noabc -extra-map +/choices/kogge-stone.v
setundef -zero
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
if {!$keep_hierarchy} {
  flatten
}
opt -purge

# Flops to DFFHQN, which has a scan twin
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt -purge

# Logic for delay at the clock period
set constr $build/[expr {$keep_hierarchy ? "abc_units" : "abc"}].constr
set file [open $constr w]
puts $file "set_driving_cell [lindex $::env(BUFFER_CELL) 0]"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $::env(SYNTH_VT_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -script flow/abc.script {*}$liberty_args {*}$dont_use -constr $constr

# Clean-up and constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $::env(TIE_CELLS) 0 1] -locell {*}[lrange $::env(TIE_CELLS) 2 3]
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# Reports
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
if {$keep_hierarchy} {
  tee -o $build/reports/1_synth_units.txt stat {*}$stat_libs -top $top
  check -assert -mapped
} else {
  tee -o $build/reports/1_synth_check.txt check
  tee -o $build/reports/1_synth_stat.txt stat {*}$stat_libs
  check -assert -mapped
  write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
}
