yosys -import

source flow/platform.tcl
source flow/$::env(DESIGN)/config.tcl

set out_dir $build_dir
file mkdir $out_dir

set liberty_args {}
foreach lib [stdcell_libs SS] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# views
foreach lib [stdcell_libs SS] {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib $macro_lib

# the clock gate body is replaced by the ICG cell below
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
  --blackboxed-module smu_clock_gate]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $design
techmap -map flow/clock_gate_map.v
# a black box instance carries the module's local parameters, which no
# netlist reader expects
foreach module $blackboxes {
  set dump [tee -q -s result.string dump $design/t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name $design/t:$module
  }
}

# generic
synth -top $design -flatten -run :fine
synth -top $design -flatten -run fine: -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# flops take the first vt; every flop becomes a DFFHQN so that it has a scan
# twin
dfflibmap -liberty [seq_lib SS L] {*}$dont_use_args
opt
setundef -zero

# logic
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps \
  -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
