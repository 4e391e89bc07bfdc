source flow/openroad.tcl
source flow/summary.tcl
source flow/outputs.tcl

# release 1.2 beside release 1.1
set build_dir build/eco/$design
if {$design eq "erodium_smu"} {
  source flow/erodium_smu/views.tcl
  set slice_lef build/eco/smu_slice/views/smu_slice.lef
  set slice_libs [list ss build/eco/smu_slice/views/smu_slice_ss.lib ff build/eco/smu_slice/views/smu_slice_ff.lib]
}
load_stage patch

# filler in every row, of each Vt to match its neighbours; the taps stay
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# database, DEF and netlist
save_stage final
write_def $build_dir/final.def
write_netlist $build_dir/final.v

# timing on extracted parasitics
extract_spef $build_dir/final.spef ss ff
set ::clock_tree_built 1
read_constraints flow
report_summary final

save_image -resolution [expr {$design eq "erodium_smu" ? 0.1 : 0.05}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/final.png
