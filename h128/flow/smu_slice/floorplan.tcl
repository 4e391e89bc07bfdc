source flow/openroad.tcl

read_views
read_verilog $build_dir/synth.v
link_design $design
dont_use_cells

# outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The width is fixed and the core takes as many rows as the utilization
# needs. The margins are release 1.2.1's, so rows, tracks and pins keep
# their offsets from the die's corner.
set site_width 0.054
set row_height 0.270
set margin_x 0.540
set margin_y 1.080
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells %.1f um2, macros %.1f um2, at %.0f%% a core of %.1f um2" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_parasitics

set outline [open $build_dir/outline.txt w]
puts $outline "cell_area_um2 [format %.3f $cell_area]"
puts $outline "macro_area_um2 [format %.3f $macro_area]"
puts $outline "utilization $utilization"
puts $outline "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $outline "die_um [format %.3f $die_width] [format %.3f $die_height]"
close $outline

# banks
source flow/smu_slice/banks.tcl

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# one tie cell for each tied pin, beside it
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]

report_design_area
save_stage floorplan
