# spare group content: name in the group, master, count
set ::spare_content {
  tielo TIELOx1 1
  inv INVx1 2
  nand2 NAND2xp5 2
  nor2 NOR2xp33 2
  aoi22 AOI22xp5 1
  xor2 XOR2xp5 1
  buf BUFx2 1
  dff DFFHQNx1 2
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no master ${name}_ASAP7_75t_R"
  }
  return $master
}

proc spare_instances {prefix} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ${prefix}_* [$inst getName]] ? $inst : [continue]}
  }
}

proc spare_group {inst prefix} {
  if {![regexp "^${prefix}_(\\d+)_" [$inst getName] -> group]} {
    error "[$inst getName] names no group"
  }
  return $group
}

# standard cells without taps, fill and spares; tie cells count
proc standard_cells {prefix} {
  lmap inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      && ![string match ${prefix}_* [$inst getName]] ? $inst : [continue]}
  }
}

# logic, clock and repair cells: the standard cells less tie cells
proc logic_cells {prefix} {
  lmap inst [standard_cells $prefix] {
    expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}
  }
}

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# index of the nearest candidate and its distance
proc nearest {point candidates} {
  lassign $point x y
  set best -1
  set best_distance Inf
  set index 0
  foreach candidate $candidates {
    set distance [expr {hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# a leaf net of the tree of port clk, driven by a clock-tree buffer and
# traced back through buffers, inverters and clock gates to the port
proc tree_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {![regexp {^(BUF|CKINV|INV|ICG)} $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  return [expr {$ports eq "clk"}]
}

# an input on its own group's tie net
proc tied {iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set inst [$iterm getInst]
  set tie [[$net getFirstOutput] getInst]
  return [expr {[string match TIELO* [[$tie getMaster] getName]]
    && [$tie getName] eq "${prefix}_[spare_group $inst $prefix]_tielo_0"}]
}

# group sites over the logic
# Each grid square with logic takes a group at the logic cell nearest to
# its logic's centroid, since a centroid can fall on a bank or a slice, far
# from any free row. Groups put in the free row space nearest the centroid
# routed no better in the slice (run eco-1). A cell still out of reach takes a group of its own, and the grid
# is made denser until the groups reach the area share. Sites are planned
# to 90 % of the radius to leave room for the legaliser.
proc spare_sites {radius share prefix} {
  set core [[ord::get_db_block] getCoreArea]
  set reach [ord::microns_to_dbu [expr {0.9 * $radius}]]
  set points [lmap inst [logic_cells $prefix] {centre $inst}]
  set group_area 0.0
  foreach {name master count} $::spare_content {
    set group_area [expr {$group_area + $count * [master_area [spare_master $master]]}]
  }
  set wanted [expr {$share * [cell_area [standard_cells $prefix]] / $group_area}]

  set pitch [expr {$reach * sqrt(2)}]
  while 1 {
    set squares {}
    foreach point $points {
      lassign $point x y
      dict lappend squares [list [expr {int(($x - [$core xMin]) / $pitch)}] [expr {int(($y - [$core yMin]) / $pitch)}]] $point
    }
    set sites {}
    foreach members [dict values $squares] {
      lappend sites [lindex $members [lindex [nearest [mean_point $members] $members] 0]]
    }
    foreach point $points {
      if {[lindex [nearest $point $sites] 1] > $reach} {
        lappend sites $point
      }
    }
    if {[llength $sites] >= $wanted} {
      return $sites
    }
    set pitch [expr {0.95 * $pitch}]
  }
}

# registers on the tree of clk, gated or not, as centres and clock nets
proc tree_registers {} {
  set points {}
  set nets {}
  set checked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock eq "NULL" || [$clock getNet] eq "NULL"
        || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock getNet]
    if {![dict exists $checked $net]} {
      dict set checked $net [tree_net $net]
    }
    if {[dict get $checked $net]} {
      lappend points [centre $inst]
      lappend nets $net
    }
  }
  list $points $nets
}

# one group, its cells side by side in the row at its site
proc add_spare_group {prefix group site clock} {
  set block [ord::get_db_block]
  set tie [odb::dbNet_create $block ${prefix}_${group}_tie]
  set cells {}
  foreach {name master count} $::spare_content {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_${group}_${name}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && $name eq "tielo"} {
          $iterm connect $tie
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && $clock ne ""} {
          $iterm connect $clock
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      lappend cells $inst
    }
  }

  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $site x y
  set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set x [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# spare groups over the level's logic, radius in um and share of the
# standard-cell area as a fraction; the cells are left for the caller to
# legalise
proc add_spares {radius share clock_reach {prefix spare}} {
  set sites [spare_sites $radius $share $prefix]
  lassign [tree_registers] points nets
  if {![llength $points]} {
    error "no register on the tree of clk"
  }

  # Each group's flops take the leaf of the nearest register whose leaf has
  # no spares yet. On the slice's 13 ungated registers alone, two leaves
  # took 50 spare flops and 30 ps more insertion delay. A group with no such
  # register within the clock reach ties its flops' clock pins too: the
  # top's north strip has no tree, and its flops on south strip leaves put
  # two leaves over the slew limit and a hold path at -1.9 ps.
  set reach [ord::microns_to_dbu $clock_reach]
  set group 0
  set used {}
  foreach site $sites {
    set free_points {}
    set free_nets {}
    foreach point $points net $nets {
      if {![dict exists $used $net]} {
        lappend free_points $point
        lappend free_nets $net
      }
    }
    if {![llength $free_points]} {
      error "more spare groups than leaves of the clock tree"
    }
    lassign [nearest $site $free_points] index distance
    set clock ""
    if {$distance <= $reach} {
      set clock [lindex $free_nets $index]
      dict set used $clock 1
    }
    add_spare_group $prefix $group $site $clock
    incr group
  }

  # supplies before dont_touch, which global_connect skips (ODB-0383)
  global_connect
  foreach inst [spare_instances $prefix] {
    $inst setDoNotTouch 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${prefix}_*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $group groups added"
  return $group
}

# a box and its owner, added to each row that it covers
proc bin_box {bins_name box owner row_height origin} {
  upvar $bins_name bins
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
  for {set row [expr {([$box yMin] - $origin) / $row_height}]} \
      {$row * $row_height + $origin < [$box yMax]} {incr row} {
    dict lappend bins $row $entry
  }
}

# signal wiring and vias on the given layers, as boxes binned by row
proc routed_boxes {layers row_height origin} {
  set bins {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          set hit [expr {[[$via getBottomLayer] getName] in $layers || [[$via getTopLayer] getName] in $layers}]
        } else {
          set hit [expr {[[$shape getTechLayer] getName] in $layers}]
        }
        if {!$hit} continue
        bin_box bins $shape $net $row_height $origin
      }
    }
  }
  return $bins
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      return 1
    }
  }
  return 0
}

# spare flops moved off routed wiring
# A flop's M2 obstruction shorts with any routed M2 wire that crosses it,
# and the router kept such shorts however much of the slice it routed
# again (run eco-1). Each spare flop is moved to the nearest free site
# within reach, with a site free on each side, where its M2 and V1
# obstructions, widened by the spacing rules, meet no wire or via on M1 or
# M2 of a net other than its clock. Where no site is clear, the one crossed
# by the fewest nets is taken, and those nets are returned to be routed
# again.
proc clear_spare_flops {reach {prefix spare}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin [$core yMin]
  set wires [routed_boxes {M1 M2} $row_height $origin]
  set margin_x [ord::microns_to_dbu 0.036]
  set margin_y [ord::microns_to_dbu 0.009]

  set cells {}
  foreach inst [$block getInsts] {
    bin_box cells [$inst getBBox] $inst $row_height $origin
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      bin_box cells [$blockage getBBox] blockage $row_height $origin
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $origin) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  set steps [expr {[ord::microns_to_dbu $reach] / $site_width}]
  set row_steps [expr {[ord::microns_to_dbu $reach] / $row_height}]
  set moved 0
  set crossed {}
  foreach inst [spare_instances $prefix] {
    if {![string match ${prefix}_*_dff_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set master [$inst getMaster]
    set width [$master getWidth]
    set obstructions [lmap box [$master getObstructions] {
      expr {[[$box getTechLayer] getName] in {M2 V1} ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
    }]
    lassign [$inst getLocation] x y
    set home_row [expr {($y - $origin) / $row_height}]

    set candidates {}
    for {set dr -$row_steps} {$dr <= $row_steps} {incr dr} {
      set row [expr {$home_row + $dr}]
      if {![dict exists $rows $row]} continue
      for {set dx -$steps} {$dx <= $steps} {incr dx} {
        lappend candidates [list [expr {hypot($dx * $site_width, $dr * $row_height)}] $row [expr {$x + $dx * $site_width}]]
      }
    }
    set best {}
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance row cx
      set orient ""
      foreach segment [dict get $rows $row] {
        lassign $segment row_x0 row_x1 segment_orient
        if {$cx - $site_width >= $row_x0 && $cx + $width + $site_width <= $row_x1} {
          set orient $segment_orient
        }
      }
      if {$orient eq ""} continue
      set cy [expr {$origin + $row * $row_height}]
      set padded [list [expr {$cx - $site_width}] $cy [expr {$cx + $width + $site_width}] [expr {$cy + $row_height}]]
      set others {}
      foreach entry [expr {[dict exists $cells $row] ? [dict get $cells $row] : {}}] {
        lassign $entry x0 y0 x1 y1 other
        if {$other eq $inst} continue
        # other spares keep their own free site
        if {$other ne "blockage" && [string match ${prefix}_* [$other getName]]} {
          set entry [list [expr {$x0 - $site_width}] $y0 [expr {$x1 + $site_width}] $y1 $other]
        }
        lappend others $entry
      }
      if {[overlaps $padded $others]} continue
      set crossing {}
      foreach box $obstructions {
        lassign $box x0 y0 x1 y1
        if {$orient eq "MX"} {
          lassign [list [expr {$row_height - $y1}] [expr {$row_height - $y0}]] y0 y1
        }
        set placed [list [expr {$cx + $x0 - $margin_x}] [expr {$cy + $y0 - $margin_y}] \
          [expr {$cx + $x1 + $margin_x}] [expr {$cy + $y1 + $margin_y}]]
        foreach entry [expr {[dict exists $wires $row] ? [dict get $wires $row] : {}}] {
          set net [lindex $entry 4]
          if {$net ne $clock && [overlaps $placed [list $entry]]} {
            dict set crossing $net 1
          }
        }
      }
      if {![llength $best] || [dict size $crossing] < [llength [lindex $best 4]]} {
        set best [list $distance $row $cx $orient [dict keys $crossing]]
      }
      if {![dict size $crossing]} break
    }
    if {![llength $best]} {
      error "spares: no free site for [$inst getName] within $reach um"
    }
    lassign $best distance row cx orient nets
    set cy [expr {$origin + $row * $row_height}]
    lappend crossed {*}[lmap net $nets {$net getName}]
    if {$distance > 0} {
      # the cell's old entry leaves the occupancy, its new one enters
      set box [$inst getBBox]
      set old_row [expr {([$box yMin] - $origin) / $row_height}]
      dict set cells $old_row [lmap entry [dict get $cells $old_row] {
        expr {[lindex $entry 4] eq $inst ? [continue] : $entry}
      }]
      $inst setOrient $orient
      $inst setLocation $cx $cy
      dict lappend cells $row [list $cx $cy [expr {$cx + $width}] [expr {$cy + $row_height}] $inst]
      incr moved
    }
  }
  set crossed [lsort -unique $crossed]
  puts "spares: $moved flops moved off routed wiring, [llength $crossed] nets still crossing one within $reach um"
  return $crossed
}

# start cells locked around the legaliser, so that only spares move
proc lock_start_cells {{prefix spare}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# driven by an output pin or an input port
proc driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getFirstOutput] ne "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# loaded by an input pin or an output port
proc loaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# free, used, or tie for a TIELO whose net stays within its own group
proc spare_use {inst prefix} {
  set output [spare_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return free
  }
  set net [$output getNet]
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    return used
  }
  set group [spare_group $inst $prefix]
  foreach iterm [$net getITerms] {
    if {![string match ${prefix}_${group}_* [[$iterm getInst] getName]]} {
      return used
    }
  }
  expr {[llength [$net getBTerms]] ? "used" : "tie"}
}

proc dash {items} {
  expr {[llength $items] ? [join $items ,] : "-"}
}

# spare map: one line a spare cell, with its use, the pins on its group's
# tie and the net on every other connected pin of a used cell or input of a
# free cell
proc write_spare_map {path {prefix spare}} {
  set block [ord::get_db_block]
  set channel [open $path w]
  puts $channel "# spare cells of [$block getName], generated by write_spare_map (flow/spares.tcl)"
  puts $channel [join {instance cell x_um y_um orientation use tied_pins pin_nets} \t]
  foreach name [lsort -dictionary [lmap inst [spare_instances $prefix] {$inst getName}]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set use [spare_use $inst $prefix]
    set tied_pins {}
    set pin_nets {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [tied $iterm $prefix]} {
        lappend tied_pins $pin
      } elseif {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        continue
      } elseif {$use eq "used" || ([$iterm isInputSignal] && $pin ne "CLK")} {
        lappend pin_nets $pin=[$net getName]
      }
    }
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
      [$inst getOrient] $use [dash $tied_pins] [dash $pin_nets]] \t]
  }
  close $channel
}

# spare figures from the database alone
# Share is of the standard-cell area without the spares. Distance runs
# from each logic cell's centre to the nearest group's, a group's centre
# being the mean of its cells' centres. A used cell must have every input
# driven and its output loaded. A free cell with an input on a net other
# than its tie is half used.
proc measure_spares {{prefix spare}} {
  set spares [spare_instances $prefix]
  set area [cell_area $spares]
  set standard_area [cell_area [standard_cells $prefix]]
  set groups {}
  foreach inst $spares {
    dict lappend groups [spare_group $inst $prefix] [centre $inst]
  }
  set centres [lmap members [dict values $groups] {mean_point $members}]

  set worst 0.0
  set worst_cell ""
  foreach inst [logic_cells $prefix] {
    set distance [lindex [nearest [centre $inst] $centres] 1]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell [$inst getName]
    }
  }
  set worst [expr {$worst / [[ord::get_db_block] getDbUnitsPerMicron]}]

  # free cells
  set loose {}
  set untied {}
  set unclocked {}
  set clock_tied {}
  set half_used {}
  set used {}
  foreach inst $spares {
    if {![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
    if {[spare_use $inst $prefix] eq "used"} {
      lappend used $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        if {[tied $iterm $prefix]} {
          lappend clock_tied $pin
        } elseif {[$iterm getNet] eq "NULL" || ![tree_net [$iterm getNet]]} {
          lappend unclocked $pin
        }
      } elseif {[$iterm getNet] eq "NULL"} {
        lappend untied $pin
      } elseif {![tied $iterm $prefix]} {
        lappend half_used $pin=[[$iterm getNet] getName]
      }
    }
  }

  # used cells
  set undriven {}
  set unloaded {}
  set masters {}
  foreach inst $used {
    dict incr masters [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![driven [$iterm getNet]]} {
        lappend undriven $pin
      } elseif {[$iterm isOutputSignal] && ![loaded [$iterm getNet]]} {
        lappend unloaded $pin=[[$iterm getNet] getName]
      }
    }
  }

  set share [expr {$standard_area > 0 ? 100 * $area / $standard_area : 0}]
  puts [format "spares: %d groups, %d cells, %.2f um2, %.2f %% of %.2f um2 of standard cells" \
    [dict size $groups] [llength $spares] $area $share $standard_area]
  puts [format "spares: largest distance %.1f um, at %s" $worst $worst_cell]
  puts "spares: [llength $loose] without dont_touch, [llength $untied] inputs untied, [llength $unclocked] flops off the clock tree"
  puts "spares: [llength $clock_tied] flops with the clock tied, no leaf within reach"
  set by_master [join [lmap {master count} [lsort -stride 2 $masters] {list $master $count}] ", "]
  puts "spares: [llength $used] cells used[expr {[llength $used] ? " ($by_master)" : ""}], [llength $half_used] inputs of free cells off the tie"
  puts "spares: [llength $undriven] inputs of used cells undriven, [llength $unloaded] outputs of used cells without a load"
  dict create groups [dict size $groups] cells [llength $spares] area $area share $share \
    worst $worst worst_cell $worst_cell loose $loose untied $untied unclocked $unclocked clock_tied $clock_tied \
    used [llength $used] half_used $half_used undriven $undriven unloaded $unloaded
}
