source flow/openroad.tcl
source flow/spares.tcl

# a release's final layout, cells only, each spare group ringed in red and
# each used spare marked in blue; release 1.2's in build/eco unless
# LAYOUT_DIR names release 1.2.1's
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/eco"}]
set build_dir $layout_dir/$design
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
set used {}
foreach inst [spare_instances spare] {
  dict lappend groups [spare_group $inst spare] [centre $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
      && ![string match TIELO* [[$inst getMaster] getName]]} {
      lappend used [centre $inst]
    }
  }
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
set marks {}
foreach point $used {
  lassign $point x y
  set column [expr {round($x / ($resolution * [$block getDbUnitsPerMicron]))}]
  set row [expr {round($pixels - $y / ($resolution * [$block getDbUnitsPerMicron]))}]
  lappend marks -draw "circle $column,$row [expr {$column + max(2, $radius / 3)}],$row"
}
exec convert $cells -fill none -stroke red -strokewidth [expr {max(2, $radius / 4)}] {*}$draw \
  -fill blue -stroke blue -strokewidth 1 {*}$marks $build_dir/reports/spares.png
puts "spare picture: [dict size $groups] groups ringed, [llength $used] used spares marked in $build_dir/reports/spares.png"

# the change close up, ZOOM_AREA in um (x0 y0 x1 y1): cells only, paled, the
# wiring of the nets that METAL_LIST names drawn over them in colour by
# layer, and the used spares ringed in blue
if {[info exists ::env(ZOOM_AREA)]} {
  lassign $::env(ZOOM_AREA) x0 y0 x1 y1
  set zoom_resolution 0.02
  set zoom $build_dir/reports/zoom_cells.png
  save_image -area [list $x0 $y0 $x1 $y1] -resolution $zoom_resolution \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Reset false} $zoom
  set unit [expr {$zoom_resolution * [$block getDbUnitsPerMicron]}]
  set left [expr {$x0 * [$block getDbUnitsPerMicron]}]
  set top [expr {$y1 * [$block getDbUnitsPerMicron]}]

  set channel [open $::env(METAL_LIST)]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {[llength $line] == 3} {
      lappend names [lindex $line 2]
    }
  }
  close $channel
  set colours {M1 gray M2 blue M3 red M4 green M5 orange M6 magenta M7 cyan}
  set wiring {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name [lsort -unique $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set box [list [expr {round(([$shape xMin] - $left) / $unit)}] [expr {round(($top - [$shape yMax]) / $unit)}] \
          [expr {round(([$shape xMax] - $left) / $unit)}] [expr {round(($top - [$shape yMin]) / $unit)}]]
        lappend wiring -fill [dict get $colours $layer] -stroke none -draw "rectangle [join $box ,]"
      }
    }
  }
  set zoom_marks {}
  foreach point $used {
    lassign $point x y
    set column [expr {round(($x - $left) / $unit)}]
    set row [expr {round(($top - $y) / $unit)}]
    lappend zoom_marks -draw "circle $column,$row [expr {$column + 12}],$row"
  }
  exec convert $zoom -fill white -colorize 70% {*}$wiring -fill none -stroke blue -strokewidth 3 {*}$zoom_marks \
    $build_dir/reports/spares_zoom.png
  puts "spare picture: [llength [lsort -unique $names]] nets and [llength $used] used spares in $build_dir/reports/spares_zoom.png"
}
