source flow/openroad.tcl
source flow/outputs.tcl

set corner $::env(CORNER)
set build_dir build/eco/$design
set view_dir $build_dir/views
file mkdir $view_dir

# one corner a session, a slice's top by the release 1.2 slice's own view
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [stdcell_libs $corner] {
  read_liberty $lib
}
if {$design eq "smu_slice"} {
  read_lef $macro_lef
  read_liberty $macro_lib
  set mode flow
} else {
  read_lef build/eco/smu_slice/views/smu_slice.lef
  read_liberty build/eco/smu_slice/views/smu_slice_[string tolower $corner].lib
  set mode func
}
read_db $build_dir/final.odb
set_parasitics
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_view_constraints $mode
report_clock_properties
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# views
set lib_name [string tolower ${design}_$corner]
write_timing_model -library_name $lib_name -cell_name $design $view_dir/$lib_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  if {$design eq "smu_slice"} {
    set channel [open $view_dir/${design}_clock.tcl w]
    puts $channel "# written by flow/eco_views.tcl"
    puts $channel [format "set slice_register_arrival_ps %.1f" [mean_clock_arrival clk]]
    close $channel
    write_netlist $view_dir/$design.v
    file copy -force $build_dir/final.gds $view_dir/$design.gds
  }
}
