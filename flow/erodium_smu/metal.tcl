source flow/openroad.tcl
source flow/erodium_smu/views.tcl
source flow/summary.tcl
source flow/outputs.tcl
source flow/eco_route.tcl

# release 1.2's routed top, read with the release 1.2 slice's views
set start_dir build/eco/erodium_smu
set build_dir build/metal/erodium_smu
set slice_lef build/eco/smu_slice/views/smu_slice.lef
set slice_libs [list ss build/eco/smu_slice/views/smu_slice_ss.lib ff build/eco/smu_slice/views/smu_slice_ff.lib]
file mkdir $build_dir/reports
read_views
read_db $start_dir/final.odb
set_parasitics
read_spef -corner ss $start_dir/final.spef
read_spef -corner ff $start_dir/final.spef
set ::clock_tree_built 1
read_constraints flow
report_summary metal_start
set hold_floor [eco_worst ff min]

set block [ord::get_db_block]
set start [eco_cell_states]
set obstructions [llength [$block getObstructions]]

# the connections of the committed list
# Spares and their tie nets keep their dont_touch, lifted only for the
# connection, which odb otherwise refuses.
set channel [open $::env(METAL_LIST)]
set lines [split [read $channel] \n]
close $channel
set touched {}
set joined {}
set connections 0
foreach line $lines {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[llength $line] != 3} {
    error "metal: unparsed line: $line"
  }
  lassign $line inst_name pin net_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "metal: net $net_name created"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
  }
  lappend joined $net_name
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL"} {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object state} $held {
    $object setDoNotTouch $state
  }
  incr connections
}
puts "metal: $connections connections applied"

# no cell added, removed, moved or resized
proc check_cells {start} {
  set now [eco_cell_states]
  foreach name [lsort -unique [concat [dict keys $start] [dict keys $now]]] {
    if {![dict exists $start $name] || ![dict exists $now $name]} {
      error "metal: cell $name added or removed"
    }
    if {[lrange [dict get $start $name] 0 3] ne [lrange [dict get $now $name] 0 3]} {
      error "metal: cell $name moved or resized"
    }
  }
  return $now
}
check_cells $start

# every net that the list names, and every net that a listed pin left,
# routed again
foreach name $joined {
  lappend touched $name
}
set touched [lsort -unique $touched]

# Every other net's wiring is copied as special wiring and the net made
# special for the router, which keeps special wiring as it stands. Routed
# incrementally in the whole layout, the listed nets were left with 27 to 49
# violations against untouched wires in the crowded register strip, however
# many of those were routed again too (runs metal-1 to metal-5). The router
# deletes a special net's own wiring, so that is detached from its net while
# the router runs and attached again after, and the copies are removed. The
# held nets' global-route guides are dropped, since the router reads guides
# of special nets too (DRT-0218).
proc hold_wiring {block} {
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial]} continue
    if {$wire eq "NULL"} {
      # a net left with one pin, such as the unloaded TIELO's, has nothing to route
      if {[$net getITermCount] + [$net getBTermCount] < 2} {
        $net setSpecial
        $net clearGuides
        lappend held $net NULL NULL
      }
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $copy $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $copy [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held $net $copy $wire
  }
  return $held
}

proc release_wiring {held} {
  foreach {net copy wire} $held {
    $net clearSpecial
    if {$copy eq "NULL"} continue
    odb::dbSWire_destroy $copy
    if {[$net getWire] ne "NULL"} {
      error "metal: the router wired held net [$net getName]"
    }
    $wire attach $net
  }
}

# The router does not hold its wires to the corner-to-corner spacing of
# M2 to M4 (20 nm) against special wiring: with the held wiring alone it
# left 8 such corners between the change's wires and held wires (run
# metal-7), which sign-off's routing and DRC checks find. Routing blockages
# at the markers, held wires 20 nm wider and the markers' other nets routed
# again gave no clean layout (runs metal-9 to metal-21). It does hold them
# against routing obstructions, so each held signal shape in the change's
# area is also copied as an obstruction of its own size on its layer while
# the router runs (run metal-24), and the copies are removed after.
proc shadow_wiring {held area} {
  set block [ord::get_db_block]
  lassign $area ax0 ay0 ax1 ay1
  set rects {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach {net copy wire} $held {
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend rects [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          lappend rects $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
        }
      }
    }
  }
  set shadows {}
  foreach {layer x0 y0 x1 y1} $rects {
    if {$x1 < $ax0 || $x0 > $ax1 || $y1 < $ay0 || $y0 > $ay1} continue
    lappend shadows [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  return $shadows
}

# the change's area: the cells on the nets routed again, and 5 um round them
set area {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {![llength $area]} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $area x0 y0 x1 y1
set margin [ord::microns_to_dbu 5]
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

set violations_file $build_dir/reports/metal_violations.rpt
set markers_file $build_dir/reports/metal_markers.rpt
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held [hold_wiring $block]
puts "metal: [expr {[llength $held] / 3}] nets held, [llength $touched] routed again: $touched"
set shadows [shadow_wiring $held $area]
puts "metal: [llength $shadows] held shapes in the change's area copied as obstructions"

# The router's stored pin access from release 1.2 is cleared, since the
# router stops on it when it writes its own (DRT-0300), and is computed anew.
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

set_routing_layers -signal M2-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment M2-$max_route_layer $route_adjustment
global_route
file delete $violations_file
detailed_route -output_drc $violations_file -verbose 1
set violations 0
if {[file exists $violations_file]} {
  set channel [open $violations_file]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "metal: $violations routing violations"
if {$violations} {
  error "metal: $violations routing violations, see $violations_file"
}
release_wiring $held
foreach shadow $shadows {
  odb::dbObstruction_destroy $shadow
}
if {[llength [$block getObstructions]] != $obstructions} {
  error "metal: obstructions left in the layout"
}

save_stage metal_check
if {[catch {exec env METAL_CHECK_DB=$build_dir/metal_check.odb METAL_CHECK_BOX=$area \
  METAL_CHECK_OUT=$markers_file METAL_CHECK_NETS=$touched DESIGN=erodium_smu \
  openroad -no_init -exit -threads $threads flow/erodium_smu/metal_check.tcl > $build_dir/metal_check.log 2>@1}]} {
  error "metal: the rule check of the change's area failed, see $build_dir/metal_check.log"
}
file delete $build_dir/metal_check.odb
puts [exec grep {^metal_check:} $build_dir/metal_check.log]

check_placement -verbose
check_cells $start
save_stage metal
extract_spef $build_dir/metal.spef ss ff
read_constraints flow
report_summary metal_routed

# hold at FF against the start's, which is release 1.2's; a change is
# reported, and sign-off judges hold
set hold [eco_worst ff min]
puts [format "metal: hold at FF %.2f ps, the start's %.2f ps" $hold $hold_floor]
