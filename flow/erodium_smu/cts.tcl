source flow/openroad.tcl
source flow/erodium_smu/views.tcl
source flow/summary.tcl
load_stage scan
read_constraints flow

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, three times M5's 19.
set_wire_rc -clock -layer M5

# clock gates sized up, as in the slice
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# slice clock pins off the tree
# The tree builder puts the slices and the clock gates on one macro tree and
# balances it against the registers: that left 150 ps between gated and free
# registers. The slices are hung on the built tree instead.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend slice_pins $iterm
  }
}

# trees for clk and reg_clk
# Left to its defaults, the clusterer hung eleven cfg_boundary flops spread
# over 140 um of the strip on one leaf buffer, whose far pins reached 60.5 ps
# of slew at TT, and left 100 um wires into leaf buffers (123 ps at their
# inputs). Clusters are held to 40 um across, and branches are buffered
# every 80 um.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 40 -sink_clustering_size 16 \
  -distance_between_buffers 80 -apply_ndr none
set_propagated_clock [all_clocks]

# leaves held to 40 um
# The clusterer still hung registers spread along the strip on one leaf:
# seventeen register-file flops over 124 um reached 72.7 ps of slew at TT.
# A leaf's sinks are taken west to east in groups no wider than 40 um, and
# each group after the first gets a copy of the leaf buffer, fed from the
# same net and placed at the group's centre.
set leaf_span [ord::microns_to_dbu 40]
set leaf_copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] -> x y
    lappend sinks [list $iterm $x $y]
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] && [lindex $sink 1] - [lindex $group 0 1] > $leaf_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group [lrange $groups 1 end] {
    # instance and net names differ, since SPEF maps both through one table
    set net [odb::dbNet_create $block clock_leaf_copy_$leaf_copies]
    $net setSigType CLOCK
    set copy [odb::dbInst_create $block [$inst getMaster] clock_leaf_copy_buffer_$leaf_copies]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
  if {[llength $groups] > 1} {
    set first [lindex $groups 0]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $first {lindex $sink 1}]] / [llength $first]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $first {lindex $sink 2}]] / [llength $first]}]
    $inst setLocation $x $y
  }
}
puts "leaves: $leaf_copies copies of leaf buffers"

# slice trunk
# A balanced binary tree along the south strip: each buffer sits midway
# between the two pins or buffers that it drives, under the slices' pins.
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set nodes {}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] -> x y
  lappend nodes [list $iterm $x]
}
set nodes [lsort -integer -index 1 $nodes]
set trunk_y [expr {$y - [ord::microns_to_dbu 2]}]
set level 0
while {[llength $nodes] > 1} {
  set parents {}
  foreach {first second} $nodes {
    set name slice_clock_${level}_[llength $parents]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $trunk_master ${name}_buffer]
    [$buffer findITerm Y] connect $net
    foreach node [list $first $second] {
      set child [lindex $node 0]
      if {$level == 0} {
        $child connect $net
      } else {
        [$child findITerm A] connect $net
      }
    }
    set x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    $buffer setLocation $x $trunk_y
    $buffer setPlacementStatus PLACED
    lappend parents [list $buffer $x]
  }
  set nodes $parents
  incr level
}
set trunk_root [lindex $nodes 0 0]
set root_net [$block findNet clk]
[$trunk_root findITerm A] connect $root_net

# the top's tree behind a delay, one buffer at a time, until the slices'
# registers, at their mean arrival after their pins as the slice's own
# session measures it, and the top's registers take the clock together
# Both means are taken midway between early and late arrival, as the port
# budgets take them. Late arrival at the slice pins had put the top's
# registers 23 ps after the slices' once routed.
proc level_lead {slice_insertion} {
  set slices {}
  set top {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set arrival [expr {[dict get $corners ss] * 1e12}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend slices [expr {$arrival + $slice_insertion}]
    } else {
      lappend top $arrival
    }
  }
  set slice_mean [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  puts [format "balance: slices' registers at %.1f ps, the top's at %.1f ps" $slice_mean $top_mean]
  return [expr {$slice_mean - $top_mean}]
}
source build/smu_slice/views/smu_slice_clock.tcl
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_box [[$block findBTerm clk] getBBox]
set tree_loads [lsearch -all -inline -not -exact [$root_net getITerms] [$trunk_root findITerm A]]
set delay_buffers 0
estimate_parasitics -placement
while {[level_lead $slice_register_arrival_ps] > 12} {
  set buffer [odb::dbInst_create $block $delay_master clk_delay_buffer_$delay_buffers]
  set net [odb::dbNet_create $block clk_delay_$delay_buffers]
  $net setSigType CLOCK
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$port_box xCenter] [expr {[$port_box yMax] + [ord::microns_to_dbu 1]}]
  $buffer setPlacementStatus PLACED
  set tree_loads [list [$buffer findITerm A]]
  incr delay_buffers
  estimate_parasitics -placement
}
puts "balance: $delay_buffers delay buffers ahead of the top's tree"

global_connect
detailed_placement
estimate_parasitics -placement

# constraints against the built tree
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read: parasitics come first.
set ::clock_tree_built 1
read_constraints flow
report_summary cts_tree

# timing repair, setup at the slow corner and hold at the fast one
# The ingest ports' hold budget and the scan chains' hops between branches
# of the tree take about 5,000 hold buffers, over the default allowance.
set hold_margin_ps 10
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_clock_skew
report_summary cts
save_stage cts
