source flow/openroad.tcl
source flow/summary.tcl
source flow/clock_tree.tcl
load_stage repair
read_constraints flow

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, three times M5's 19.
set_wire_rc -clock -layer M5

# bank clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers: the banks are hung on the register tree once it is built.
set block [ord::get_db_block]
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  foreach term {rclk wclk} {
    set iterm [$inst findITerm $term]
    $iterm disconnect
    dict lappend bank_clock_pins $bank $iterm
  }
}

# clock gates sized up
# Synthesis maps each gate to ICGx1, whose weak output put 50 ps of skew
# between the gated branches at the slow corner: ICGx4 at the clock
# buffers' Vt brings it to 30.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# tree
# The tree's default non-default rule on its root nets later stopped
# incremental global routing (GRT-0228, an edge's usage below zero): the
# tree is built without it. Leaves take up to 24 sinks within 30 um.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L -apply_ndr none
set_propagated_clock [all_clocks]

# tree cells below the clock port
set port_net [$block findNet clk]
lassign [clock_tree_cells $port_net] leaves inner strays

# tree flattened to root, branch, gate, distribution buffer and leaf
# The tree builder put up to four levels of H-tree buffers above the gates
# and again between each gate and its leaves, about 33 ps each at the slow
# corner, and the registers took the clock 278 ps after the port. Its leaves
# stay, and everything above them is built again below: each group of
# leaves hangs on distribution buffers beside its clock gate, and the gates
# on a root and two branches. The free registers' group gets a buffer in the
# place of a gate, so that every register is five cells from the pin.
set emptied [remove_tree_buffers $inner]
set leaves [add_stray_leaves $strays $leaves]

set distribution_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set port_box [[$block findBTerm clk] getBBox]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block $distribution_master clock_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setPlacementStatus PLACED

set group 0
set group_span [ord::microns_to_dbu 25]
set group_leaves_max 16
dict for {gate group_leaves} $leaves {
  set places {}
  foreach leaf $group_leaves {
    lassign [[$leaf findITerm A] getAvgXY] -> leaf_x leaf_y
    lappend places [list $leaf $leaf_x $leaf_y]
  }
  set places [lsort -integer -index 2 $places]
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 2}]] / double([llength $places]))}]
  if {$gate eq ""} {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_free_buffer]
    set gated_net [odb::dbNet_create $block clock_free]
    $gated_net setSigType CLOCK
    [$gate findITerm Y] connect $gated_net
    set gate_input [$gate findITerm A]
  } else {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gate_input [$gate findITerm CLK]
    $gate_input disconnect
  }
  $gate_input connect $root_net
  $gate setLocation [expr {$x - [ord::microns_to_dbu 1]}] $y
  $gate setPlacementStatus PLACED

  # a distribution buffer for each 25 um of the group's height
  # One buffer for the 31 leaves of the output registers, across the
  # slice's width, gave 102 ps of slew at the far leaves at the slow corner:
  # a run of more leaves than a buffer takes is split by x.
  set runs {}
  set run {}
  foreach place $places {
    if {[llength $run] && [lindex $place 2] - [lindex $run 0 2] > $group_span} {
      lappend runs $run
      set run {}
    }
    lappend run $place
  }
  lappend runs $run
  set split_runs {}
  foreach run $runs {
    set parts [expr {([llength $run] + $group_leaves_max - 1) / $group_leaves_max}]
    set run [lsort -integer -index 1 $run]
    set size [expr {([llength $run] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $run]} {incr first $size} {
      lappend split_runs [lrange $run $first [expr {$first + $size - 1}]]
    }
  }
  set runs $split_runs
  foreach run $runs {
    set net [odb::dbNet_create $block clock_group_$group]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $distribution_master clock_group_buffer_$group]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach place $run {
      lassign $place leaf leaf_x leaf_y
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $net
      set x [expr {$x + $leaf_x / [llength $run]}]
      set y [expr {$y + $leaf_y / [llength $run]}]
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr group
  }
}
puts "tree: [dict size $leaves] gates, $group distribution buffers, [llength $inner] inner buffers removed"

# one buffer a bank, in the channel that its pins face
# A buffer for each pair drove four 25 fF clock pins and reached 122 ps of
# slew at the slow corner, over the clock-path limit. The banks' inputs need
# about 50 ps of hold and their paths have over 400 ps of setup slack either
# way, so the banks take the clock from the branches, two cells ahead of the
# registers.
set bank_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# The channel's rails are cut at the banks' halos and meet an M5 strap
# only where one crosses the channel. A buffer at its pins' mid-point, 1.8 um
# from that strap, put the slice's drop at 1.006 % on VDD against 1.0 %:
# each buffer stands on the VDD strap nearest to its pins, and the two
# buffers of a channel in rows next to each other.
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend vdd_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
if {![llength $vdd_straps]} {
  error "no VDD strap on M5"
}
set buffer_width [$bank_buffer_master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_buffers {}
set bank_buffers {}
dict for {bank pins} $bank_clock_pins {
  set net [odb::dbNet_create $block bank_clock_$bank]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_buffer_$bank]
  set x 0
  set y 0
  foreach iterm $pins {
    $iterm connect $net
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net

  # the channel's rows, found at the mid-point of the pair's clock pins
  set pair_x 0
  set pair_pins [concat $pins [dict get $bank_clock_pins [expr {$bank ^ 1}]]]
  foreach iterm $pair_pins {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set pair_x [expr {$pair_x + $pin_x / [llength $pair_pins]}]
  }
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pair_x < [$box xMin] || $pair_x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    foreach strap $vdd_straps {
      lassign $strap strap_x bottom top
      if {$strap_x - $buffer_width / 2 >= [$box xMin] && $strap_x + $buffer_width / 2 <= [$box xMax]
          && $y >= $bottom && $y <= $top} {
        lappend candidates [list $strap_x [expr {abs($strap_x - $x)}]]
      }
    }
  }
  if {![llength $candidates]} {
    error "no VDD strap crosses the channel of bank $bank"
  }
  set strap [lindex [lsort -real -index 1 $candidates] 0 0]
  dict incr strap_buffers $strap
  set below [expr {[dict get $strap_buffers $strap] - 1}]
  $buffer setLocation [expr {$strap - $buffer_width / 2}] [expr {round($y) - $below * $row_height}]
  $buffer setPlacementStatus PLACED
  lappend bank_buffers $buffer
}

# nets of the removed buffers, empty once their leaves have moved
remove_empty_nets $emptied

# a branch for each half of the slice
# One root net over the slice's height reached 193 ps of slew at its far
# gates: the root drives a buffer in each half, at the middle of its loads.
# The bank buffers join the half that they lie in.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set halves {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] -> x y
  dict lappend halves [expr {$y < $middle ? "south" : "north"}] [list $iterm $x $y]
}
dict for {half loads} $halves {
  set net [odb::dbNet_create $block clock_$half]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $distribution_master clock_${half}_buffer]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $net
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}

# root midway between the branches, above the clock pin
set branch_y [lmap half {south north} {lindex [[[$block findInst clock_${half}_buffer] findITerm A] getAvgXY] 2}]
$root setLocation [$port_box xCenter] [expr {round(([lindex $branch_y 0] + [lindex $branch_y 1]) / 2)}]

# leaves to the middle of their loads
# The tree builder left some leaf buffers up to 55 um from the registers
# that they drive (93 ps of clock slew there once routed).
foreach leaf [concat {*}[dict values $leaves]] {
  set output [$leaf findITerm Y]
  set x 0
  set y 0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] -> load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr loads
  }
  if {$loads} {
    $leaf setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}]
  }
}

global_connect
detailed_placement

# constraints against the built tree
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read: parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints flow
report_summary cts_tree

# timing repair, setup at the slow corner and hold at the fast one
set hold_margin_ps 10
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_clock_skew
report_summary cts
save_stage cts
