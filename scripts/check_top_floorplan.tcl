set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/erodium_smu/repair.odb"}]

source flow/erodium_smu/config.tcl
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# targets
set slice_count 8
set max_channel 10.0
set top_signal_layer M7
set supply_layers {M8 M9}
set port_layers {M3 M5}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# slices: abreast in R0, fixed, west to east by index, with narrow channels
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
    fail "slice [$inst getName] has no index"
    continue
  }
  dict set slices $index $inst
}
if {[dict size $slices] != $slice_count} {
  fail "[dict size $slices] slices, not $slice_count"
}
set slices [lsort -stride 2 -integer -index 0 $slices]
set order [dict values $slices]
set bottom [[[lindex $order 0] getBBox] yMin]
set top [[[lindex $order 0] getBBox] yMax]
set previous ""
foreach inst $order {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "$name is [$inst getOrient], not R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box yMin] != $bottom} {
    fail [format "%s stands at y = %.3f um, not abreast of the others" $name [um [$box yMin]]]
  }
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$channel <= 0 || $channel > $max_channel} {
      fail [format "channel of %.3f um between %s and %s" $channel [$previous getName] $name]
    }
  }
  set previous $inst
}

# each slice's column, from channel middle to channel middle
set die [$block getDieArea]
set columns {}
for {set index 0} {$index < [llength $order]} {incr index} {
  set box [[lindex $order $index] getBBox]
  set west [expr {$index == 0 ? [$die xMin] : ([[[lindex $order $index-1] getBBox] xMax] + [$box xMin]) / 2}]
  set east [expr {$index == [llength $order] - 1 ? [$die xMax] : ([$box xMax] + [[[lindex $order $index+1] getBBox] xMin]) / 2}]
  lappend columns [list $west $east]
}
proc in_column {x index} {
  lassign [lindex $::columns $index] west east
  return [expr {$x >= $west && $x <= $east}]
}

# strips: rows and cells only below or above the slices, no register in the north strip
set strip_rows [dict create south 0 north 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bottom} {
    dict incr strip_rows south
  } elseif {[$box yMin] >= $top} {
    dict incr strip_rows north
  } else {
    fail "row [$row getName] lies beside the slices"
  }
}
dict for {strip count} $strip_rows {
  if {$count == 0} {
    fail "no $strip strip"
  }
}
set strip_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $top} {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      fail "$name is a register in the north strip"
    }
  } elseif {[$box yMax] > $bottom} {
    fail "$name lies beside the slices"
  }
  if {[regexp {^g_strip\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict incr strip_cells $index
    if {![in_column [expr {([$box xMin] + [$box xMax]) / 2}] $index]} {
      fail "$name lies outside the column of slice $index"
    }
  }
}
for {set index 0} {$index < [llength $order]} {incr index} {
  if {![dict exists $strip_cells $index]} {
    fail "no cell of the ingest strip of slice $index"
  }
}

# ports: each slice's ingest and scan under it, its outputs above it, the rest at the south edge center
set level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set middle [expr {[llength $order] / 2}]
set center_west [[[lindex $order $middle-1] getBBox] xMin]
set center_east [[[lindex $order $middle] getBBox] xMax]
set slice_ports [dict create south 0 north 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ni $supply_layers} {
        fail "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side elsewhere
  }
  if {[regexp {^ingest_data\[([0-9]+)\]$} $name -> bit]} {
    set want south
    set slice [expr {$bit / 128}]
  } elseif {[regexp {^out_data\[([0-9]+)\]$} $name -> bit]} {
    set want north
    set slice [expr {$bit / 896}]
  } elseif {[regexp {^out_valid\[([0-9]+)\]$} $name -> slice]} {
    set want north
  } elseif {[regexp {^scan_(?:in|out)\[([0-9]+)\]$} $name -> chain] && $chain < 2 * $slice_count} {
    set want south
    set slice [expr {$chain / 2}]
  } else {
    set want south
    set slice ""
  }
  if {$side ne $want} {
    fail "$name is on the $side edge, not the $want"
  }
  if {[$layer getName] ni $port_layers} {
    fail "$name is on [$layer getName], not [join $port_layers { or }]"
  }
  if {$slice eq ""} {
    if {$x < $center_west || $x > $center_east} {
      fail [format "%s at x = %.3f um, not at the center of the edge" $name [um $x]]
    }
  } else {
    dict incr slice_ports $want
    set slice_box [[lindex $order $slice] getBBox]
    if {$x < [$slice_box xMin] || $x > [$slice_box xMax]} {
      fail [format "%s at x = %.3f um, not at slice %d" $name [um $x] $slice]
    }
  }
}
foreach {side count} [list south [expr {132 * $slice_count}] north [expr {897 * $slice_count}]] {
  if {[dict get $slice_ports $side] != $count} {
    fail "[dict get $slice_ports $side] slice ports on the $side edge, not $count"
  }
}

# routing layers: signals on M1 to M7, M8 and M9 for power only
if {$min_route_layer ne "M1" || $max_route_layer ne $top_signal_layer} {
  fail "signal routing on $min_route_layer to $max_route_layer, not M1 to $top_signal_layer"
}
proc wire_levels {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set levels {}
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    lappend levels [[$decoder getLayer] getRoutingLevel]
  }
  return $levels
}
set mesh {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [$sbox getTechLayer]
      if {$supply} {
        dict set mesh [$net getName] [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $level} {
        fail "[$net getName] has a special wire on [$layer getName]"
        break
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    if {[tcl::mathfunc::max 0 {*}[wire_levels [$net getWire]]] > $level} {
      fail "[$net getName] is routed above $top_signal_layer"
    }
  }
}
foreach net {VDD VSS} {
  foreach layer $supply_layers {
    if {![dict exists $mesh $net $layer]} {
      fail "$net has no straps on $layer"
    }
  }
}

if {$failures} {
  puts "check_top_floorplan: $failures failures"
  exit 1
}
puts "check_top_floorplan: clean"
