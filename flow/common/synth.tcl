yosys -import
source flow/common/kit.tcl
source $::env(DESIGN_SETUP)
set build $::env(DESIGN_BUILD)
file mkdir $build/reports

set libraries [kit_liberty SS $synth_flavours]
set flop_library [lsearch -inline [kit_liberty SS [lindex $synth_flavours 0]] *_SEQ_*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# CELLS AND RTL
# Macros and hardened blocks come in as black boxes from their slow views.
read_liberty -overwrite -setattr liberty_cell -lib {*}[kit_liberty SS $flavours]
foreach library $synth_libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# COARSE
# Units named in synth_keep are flattened inside and then kept as modules, so
# that ABC maps each on its own. The front end makes a module for every
# instance, named after the original with a suffix.
yosys proc
# Register arrays, one register per element
if {[info exists synth_map_arrays] && $synth_map_arrays} {
  yosys memory_collect
  yosys memory_map
}
set kept {}
foreach module $synth_keep {
  select -assert-any $module $module\$*
  lappend kept $module $module\$*
}
if {[llength $kept] > 0} {
  select {*}$kept
  flatten
  setattr -mod -set keep_hierarchy 1
  select -clear
}
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# FLOPS
# Registers keep their RTL names, which equivalence checking relies on.
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_[lindex $synth_flavours 0]"
puts $handle "set_load 5.0"
close $handle
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
abc -D [expr {round($clock_period)}] -constr $constraints -script flow/common/abc.script {*}$liberty_args {*}$dont_use_args

# CLEANUP
splitnets
opt_clean -purge
set tie_flavour [lindex $synth_flavours 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_flavour H -locell TIELOx1_ASAP7_75t_$tie_flavour L
insbuf -buf BUFx2_ASAP7_75t_$tie_flavour A Y
check -assert -mapped

# NETLIST
set stat_args {}
foreach library [concat [kit_liberty SS $flavours] $synth_libraries] {
  lappend stat_args -liberty $library
}
tee -o $build/reports/synth_stat.txt stat -top $design {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
