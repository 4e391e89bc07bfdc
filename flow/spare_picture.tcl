source flow/openroad.tcl
source flow/spares.tcl

# release 1.2's final layout, cells only, each spare group ringed in red
set build_dir build/eco/$design
if {$design eq "erodium_smu"} {
  source flow/erodium_smu/views.tcl
  set slice_lef build/eco/smu_slice/views/smu_slice.lef
  set slice_libs [list ss build/eco/smu_slice/views/smu_slice_ss.lib ff build/eco/smu_slice/views/smu_slice_ff.lib]
}
read_views
read_db $build_dir/final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {$design eq "erodium_smu" ? 0.1 : 0.05}]
set cells $build_dir/reports/cells.png
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution $resolution \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Reset false} $cells

set groups {}
foreach inst [spare_instances spare] {
  dict lappend groups [spare_group $inst spare] [centre $inst]
}
set pixels [expr {[$die yMax] / ($resolution * [$block getDbUnitsPerMicron])}]
set radius [expr {round(2.0 / $resolution)}]
set draw {}
foreach members [dict values $groups] {
  lassign [mean_point $members] x y
  set column [expr {round($x / ($resolution * [$block getDbUnitsPerMicron]))}]
  set row [expr {round($pixels - $y / ($resolution * [$block getDbUnitsPerMicron]))}]
  lappend draw -draw "circle $column,$row [expr {$column + $radius}],$row"
}
exec convert $cells -fill none -stroke red -strokewidth [expr {max(2, $radius / 4)}] {*}$draw \
  $build_dir/reports/spares.png
puts "spare picture: [dict size $groups] groups ringed in $build_dir/reports/spares.png"
