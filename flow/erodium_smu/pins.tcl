source flow/openroad.tcl
source flow/erodium_smu/views.tcl
load_stage floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_depth 0.192

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# the nearest track of a layer in its crossing direction
proc track {layer value} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set origin [ord::dbu_to_microns $origin]
  set pitch [ord::dbu_to_microns $pitch]
  return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

proc layer_width {layer} {
  return [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
}

proc north_pin {name layer x} {
  global die_height pin_depth
  place_pin -pin_name $name -layer $layer -pin_size [list [layer_width $layer] $pin_depth] \
    -location [list [track $layer $x] [expr {$die_height - $pin_depth / 2}]]
}

proc south_pin {name layer x} {
  global pin_depth
  place_pin -pin_name $name -layer $layer -pin_size [list [layer_width $layer] $pin_depth] \
    -location [list [track $layer $x] [expr {$pin_depth / 2}]]
}

# slices, west to east, with their x extent
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  regexp {u_slice([0-9]+)$} [$inst getName] -> index
  dict set slices $index $inst
}
set slices [lsort -stride 2 -integer -index 0 $slices]

# register port, clocks, resets, the top's own scan chains and ingest_valid,
# south edge center, clk in the middle
set center_pins [concat \
  [bus reg_rdata 32] reg_ack [bus reg_wdata 32] [bus reg_addr 8] reg_write reg_req \
  reg_rst_n reg_clk rst_n ingest_valid scan_en [bus scan_in 2 16] [bus scan_out 2 16]]
set middle [expr {[llength $center_pins] / 2}]
set center_pins [linsert $center_pins $middle clk]
set center [expr {$die_width / 2}]
set index 0
foreach name $center_pins {
  south_pin $name $in_pin_layer [expr {$center + ($index - $middle) * $center_pin_pitch}]
  incr index
}
set window_west [expr {$center - ($middle + 1) * $center_pin_pitch}]
set window_east [expr {$center + ($middle + 1) * $center_pin_pitch}]

# ingest and scan of slice s, south edge under it and clear of the center
# window, the scan pins among the ingest pins under the slice's own
# From the center window, the west slice's chain ran over 220 um of wire to
# its first scan flop and missed setup by 6 ps in flat timing.
set edge 1.0
set slice_master_inst [lindex $slices 1]
set scan_mterm [[$slice_master_inst getMaster] findMTerm {scan_in[0]}]
set scan_box [lindex [[lindex [$scan_mterm getMPins] 0] getGeometry] 0]
set slice_scan_x [ord::dbu_to_microns [$scan_box xMin]]
dict for {slice inst} $slices {
  set box [$inst getBBox]
  set west [expr {[ord::dbu_to_microns [$box xMin]] + $edge}]
  set east [expr {[ord::dbu_to_microns [$box xMax]] - $edge}]
  if {$west < $window_east && $window_west < $east} {
    if {$west < $center} {
      set east [expr {min($east, $window_west - $edge)}]
    } else {
      set west [expr {max($west, $window_east + $edge)}]
    }
  }
  set names [bus ingest_data 128 [expr {128 * $slice}]]
  set scan_x [expr {[ord::dbu_to_microns [$box xMin]] + $slice_scan_x}]
  set scan_index [expr {round(($scan_x - $west) / ($east - $west) * [llength $names])}]
  set names [linsert $names $scan_index {*}[bus scan_in 2 [expr {2 * $slice}]] {*}[bus scan_out 2 [expr {2 * $slice}]]]
  set pitch [expr {($east - $west) / [llength $names]}]
  set index 0
  foreach name $names {
    south_pin $name $in_pin_layer [expr {$west + ($index + 0.5) * $pitch}]
    incr index
  }
}

# outputs of slice s, north edge, each straight above its slice pin on its layer
dict for {slice inst} $slices {
  set x0 [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![regexp {^out_(data\[([0-9]+)\]|valid)$} $name -> port bit]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {$x0 + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    if {$port eq "valid"} {
      north_pin "out_valid\[$slice\]" $layer $x
    } else {
      north_pin "out_data\[[expr {896 * $slice + $bit}]\]" $layer $x
    }
  }
}

# every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

save_stage pins
