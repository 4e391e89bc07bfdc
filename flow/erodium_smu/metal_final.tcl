source flow/openroad.tcl
source flow/erodium_smu/views.tcl
source flow/summary.tcl
source flow/outputs.tcl

# release 1.2.1 beside release 1.2, whose fill it keeps
set build_dir build/metal/erodium_smu
set slice_lef build/eco/smu_slice/views/smu_slice.lef
set slice_libs [list ss build/eco/smu_slice/views/smu_slice_ss.lib ff build/eco/smu_slice/views/smu_slice_ff.lib]
load_stage metal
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

# the new bit's path, ERROR to core_read_data[3], setup at SS and hold at FF
set error_flops {}
set read_flop {}
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^u_registers\.error\[[0-2]\]\$_SDFF_PN0_$} $name]} {
    lappend error_flops $cell
  } elseif {$name eq {u_reg_core.core_read_data[3]$_SDFFCE_PN0P_}} {
    lappend read_flop $cell
  }
}
if {[llength $error_flops] != 3 || [llength $read_flop] != 1} {
  error "metal: the ERROR flops or core_read_data[3] are not found"
}
set path_report $build_dir/reports/error_summary_path.rpt
file delete $path_report
foreach {scene side} {ss max ff min} {
  report_checks -path_delay $side -scenes $scene -from $error_flops -to $read_flop \
    -fields {cap slew} -digits 1 >> $path_report
}

save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/final.png
