source flow/openroad.tcl
source flow/outputs.tcl

set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# one corner a session, the slices by their own view at that corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slice_lef
foreach lib [stdcell_libs $corner] {
  read_liberty $lib
}
read_liberty build/smu_slice/views/smu_slice_[string tolower $corner].lib
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_view_constraints func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# views
set lib_name [string tolower ${design}_$corner]
write_timing_model -library_name $lib_name -cell_name $design $view_dir/$lib_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
