source flow/openroad.tcl
source flow/outputs.tcl

# one corner a session, the slices by release 1.2's own views
set corner $::env(CORNER)
set build_dir build/metal/erodium_smu
set view_dir $build_dir/views
file mkdir $view_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [stdcell_libs $corner] {
  read_liberty $lib
}
read_lef build/eco/smu_slice/views/smu_slice.lef
read_liberty build/eco/smu_slice/views/smu_slice_[string tolower $corner].lib
read_db $build_dir/final.odb
set_parasitics
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_view_constraints func
report_clock_properties
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set lib_name [string tolower erodium_smu_$corner]
write_timing_model -library_name $lib_name -cell_name erodium_smu $view_dir/$lib_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/erodium_smu.lef
}
