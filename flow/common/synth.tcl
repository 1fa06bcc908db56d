# Synthesis of one level, flat, at the SS corner
yosys -import
source [file dirname [info script]]/platform.tcl

set top $::env(DESIGN)
set build $::env(BUILD_DIR)
set period $::env(CLOCK_PERIOD_PS)

# Liberty: SS, LVT and RVT, macros, hardened blocks and clock gates as black boxes
set synth_libs {}
foreach flavor $synth_flavors {
  lappend synth_libs {*}[cell_libs SS $flavor]
}
foreach lib $synth_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib [macro_lib $macro]
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty -lib $lib
  }
}

# RTL, in the order of the design's file list
read_slang --top $top -D SYNTHESIS --ignore-assertions --threads $::env(THREADS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Coarse and fine generic synthesis. The internal ABC pass and the full-adder map stay off,
# because both gave slow multipliers at this size.
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -run fine:check
opt -purge

# Flops keep their register names
splitnets
yosys rename -wire t:*DFF*

# Flops: LVT, no DFFHQx4 (it has no scan twin), so plain flops become DFFHQNx1
set seq_lib [lindex [cell_libs SS LVT] end]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4*
opt
setundef -zero

# Logic
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
set stat_args $liberty_args
foreach macro $::env(MACROS) {
  lappend stat_args -liberty [macro_lib $macro]
}
tee -o $build/synth_check.txt check -mapped
tee -o $build/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
