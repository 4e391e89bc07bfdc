source flow/openroad.tcl
source flow/erodium_smu/views.tcl
load_stage pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the strips, M7 straps over strips and slices, M8 and M9 mesh;
# the top's supply pins are its M9 straps, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] \
  -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$strap_pitch / 2 - $m8_width}] \
  -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
  -pitch $bump_pitch -offset [expr {$bump_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
# pdngen's default cut pitch breaks the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, reached from M7 straps at half the core's pitch that cross their
# M6 supply pins, since the drop gathers in those straps and vias
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing [expr {$slice_strap_pitch / 2 - 0.544}] \
  -pitch $slice_strap_pitch -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# bumps on the M9 straps, each rail's rows a bump pitch apart
# Release 1.2.1's rows, the ground's half a pitch off the power's, leave the
# shorter top one ground row fewer than power rows. Both rails get the rows
# that fit a whole pad: the power's counted from the strap's south end and
# the ground's from its north end. A bump's pad joins the strap over its
# width, taken as points 1 um apart.
set block [ord::get_db_block]
set sources [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  set bumps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top [ord::dbu_to_microns [$box yMax]]
      set rows [expr {1 + int(floor(($top - $bottom - $bump_pad) / $bump_pitch))}]
      for {set row 0} {$row < $rows} {incr row} {
        if {$net eq "VDD"} {
          set y [expr {$bottom + $bump_pad / 2 + $row * $bump_pitch}]
        } else {
          set y [expr {$top - $bump_pad / 2 - ($rows - 1 - $row) * $bump_pitch}]
        }
        incr bumps
        for {set offset [expr {-$bump_pad / 2}]} {$offset <= $bump_pad / 2} {set offset [expr {$offset + 1.0}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $bumps on $net, [llength $points] feed points"
}
close $sources

save_stage pdn
