set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/smu_slice/repair.odb"}]
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/smu_slice/config.tcl"}]
set stat [expr {[info exists ::env(CHECK_STAT)] ? $::env(CHECK_STAT) : "build/smu_slice/synth_stat.txt"}]

source $config
set flow_width $die_width
read_db $odb
set block [ord::get_db_block]

# targets
set target_utilization 0.48
set target_width 58.212
set utilization_tolerance 0.015

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - $target_width) > 0.0005} {
  fail [format "die %.3f x %.3f um is not %.3f um wide" $die_width $die_height $target_width]
}
if {$utilization != $target_utilization || $flow_width != $target_width} {
  fail "flow settings: utilization $utilization, width $flow_width"
}

# starting utilization, from the synthesized cell area and the banks' outlines
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
set file [open $stat]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*\d+\s+([0-9.]+(?:E[+-]?\d+)?)\s+\S+_ASAP7_75t_\S+$} $line -> area]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $file
if {$cell_area == 0} {
  fail "no cell area in $stat"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {($cell_area + $macro_area) / $core_area}]
if {abs($start - $target_utilization) > $utilization_tolerance} {
  fail [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
}
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "utilization: %.1f%% at the start, %.1f%% placed" [expr {100 * $start}] [expr {100 * $placed / $core_area}]]

# banks: two rows of two facing pairs, banks 2k (MY) and 2k+1 (R0) in pair k
if {[llength $macros] != 8} {
  fail "[llength $macros] banks, not 8"
}
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {[dict size $rows] != 2} {
  fail "banks stand in [dict size $rows] rows, not 2"
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] < $middle} {incr west} else {incr east}
  }
  return [expr {$west > $east ? "west" : "east"}]
}
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
  if {[llength $row] != 4} {
    fail "a row holds [llength $row] banks"
    continue
  }
  foreach {west east} $row {
    set west_name [$west getName]
    set east_name [$east getName]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "pair $west_name, $east_name is [$west getOrient], [$east getOrient], not MY, R0"
    }
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      fail "pair $west_name, $east_name does not face its channel"
    }
    regexp {g_bank\\?\[([0-9]+)} $west_name -> west_bank
    regexp {g_bank\\?\[([0-9]+)} $east_name -> east_bank
    if {$west_bank % 2 || $east_bank != $west_bank + 1} {
      fail "pair $west_name, $east_name is not one bank pair"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < 2 * $macro_halo} {
      fail [format "channel of %.2f um between %s and %s" $channel $west_name $east_name]
    }
  }
}

# keep-outs: a halo on each bank, with no row and no cell inside it
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo || [um [$halo yMin]] < $macro_halo} {
    fail "[$inst getName] has no keep-out of $macro_halo um"
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    set cx [expr {([$obox xMin] + [$obox xMax]) / 2}]
    set cy [expr {([$obox yMin] + [$obox yMax]) / 2}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      fail "[$other getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}

# pins: side and layer by port group
set top_macro 0
foreach inst $macros {
  set top_macro [expr {max($top_macro, [[$inst getBBox] yMax])}]
}
set heights {}
set out_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    if {[$bterm getSigType] eq "SIGNAL"} {
      fail "$name has [llength $boxes] pin shapes"
    }
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  switch -glob -- $name {
    out_* {
      set want_side north
      set want_layers $out_pin_layers
      if {[regexp {out_data\[([0-9]+)\]} $name -> bit]} {
        lappend out_x [list $bit [$box xMin]]
      }
    }
    west_* - east_* {
      set want_side [lindex [split $name _] 0]
      set want_layers $exchange_pin_layers
      if {[$box yMin] < $top_macro} {
        fail "$name lies south of the banks, not at the north end"
      }
      regexp {^(\w+)\[([0-9]+)\]} $name -> port bit
      dict set heights $port $bit [list [$box yMin] $layer]
    }
    clk {
      set want_side south
      set want_layers [list $in_pin_layer]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs([um $middle] - $die_width / 2) > 0.5} {
        fail [format "clk at x = %.2f um, not the middle of the south edge" [um $middle]]
      }
    }
    VDD - VSS {
      set want_side any
      set want_layers M6
    }
    default {
      set want_side south
      set want_layers [list $in_pin_layer]
    }
  }
  if {$want_side ne "any" && $side ne $want_side} {
    fail "$name is on the $side edge, not the $want_side"
  }
  if {$layer ni $want_layers} {
    fail "$name is on $layer, not [join $want_layers { or }]"
  }
}
set previous -1
foreach pin [lsort -integer -index 0 $out_x] {
  if {[lindex $pin 1] <= $previous} {
    fail "out_data\[[lindex $pin 0]\] breaks the lane order"
    break
  }
  set previous [lindex $pin 1]
}
foreach {here there} {west_in east_out west_out east_in} {
  for {set bit 0} {$bit < 32} {incr bit} {
    if {![dict exists $heights $here $bit] || ![dict exists $heights $there $bit]} {
      fail "$here\[$bit\] or $there\[$bit\] is not placed"
    } elseif {[dict get $heights $here $bit] ne [dict get $heights $there $bit]} {
      fail "$here\[$bit\] and $there\[$bit\] differ in height or layer"
    }
  }
}

# routing layers
if {$min_route_layer ne "M1" || $max_route_layer ne "M6"} {
  fail "signal routing on $min_route_layer to $max_route_layer, not M1 to M6"
}
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a strap on [[$sbox getTechLayer] getName]"
        break
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
