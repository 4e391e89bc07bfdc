source flow/openroad.tcl
source flow/erodium_smu/views.tcl
source flow/summary.tcl
source flow/erodium_smu/hold.tcl
source flow/clock_tree.tcl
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
# registers. The slices hang on the taps of the trunk below instead.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend slice_pins $iterm
  }
}

# trees for clk and reg_clk
# The tree builder's leaf clusters are kept, up to 24 sinks within 30 um on
# a BUFx12 as in the slice. Everything of clk above its leaves is replaced
# below, and reg_clk keeps the builder's tree.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L -apply_ndr none
set_propagated_clock [all_clocks]

# leaves held to 40 um
# The clusterer can still hang registers spread along the strip on one leaf:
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

# tree cells below the clock port, everything above the leaves removed
set port_net [$block findNet clk]
lassign [clock_tree_cells $port_net] leaves inner strays
set emptied [remove_tree_buffers $inner]
set leaves [add_stray_leaves $strays $leaves]

# each leaf to the strip under the slice above its registers
# The strip's groups are its clock gates' and its free registers'. A gate's
# leaves stay together.
set slices [lsort -integer -index 1 [lmap iterm $slice_pins {list $iterm [lindex [$iterm getAvgXY] 1]}]]
proc strip_of {x} {
  global slices
  set best 0
  foreach slice $slices {
    if {abs([lindex $slice 1] - $x) < abs([lindex $slices $best 1] - $x)} {
      set best [lsearch -exact $slices $slice]
    }
  }
  return $best
}
set strip_groups {}
dict for {gate group_leaves} $leaves {
  if {$gate eq ""} {
    foreach leaf $group_leaves {
      set output [$leaf findITerm Y]
      set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
      dict lappend strip_groups [list [strip_of [lindex [middle $sinks] 0]] free] $leaf
    }
  } else {
    set strip [strip_of [lindex [middle [lmap leaf $group_leaves {$leaf findITerm A}]] 0]]
    dict set strip_groups [list $strip $gate] $group_leaves
  }
}

# one tap under each slice, with a replica of the slice's tree for its strip
# The slice's registers take the clock through its root and branch buffers
# (BUFx24), a clock gate, a distribution buffer (BUFx24) and a leaf (BUFx12).
# The strip's registers take it through the same cells after the tap, so the
# two arrive together at every corner, and share the clock up to the tap.
set tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set free_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slice_pin_y [lindex [middle [list [lindex $slices 0 0]]] 1]
set trunk_y [expr {$slice_pin_y - [ord::microns_to_dbu 3]}]
set distribution_span [ord::microns_to_dbu 25]
set taps {}
set distribution_buffers 0
foreach slice $slices {
  lassign $slice slice_pin slice_x
  set strip [llength $taps]

  set tap_net [odb::dbNet_create $block clock_tap_$strip]
  $tap_net setSigType CLOCK
  set tap [odb::dbInst_create $block $tree_master clock_tap_buffer_$strip]
  [$tap findITerm Y] connect $tap_net
  $slice_pin connect $tap_net
  place_cell $tap [list $slice_x $trunk_y]
  lappend taps [list $tap $slice_x]

  set gate_inputs {}
  set upper $tap_net
  foreach level {root branch} {
    set net [odb::dbNet_create $block clock_strip_${level}_$strip]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $tree_master clock_strip_${level}_buffer_$strip]
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $net
    place_cell $buffer [list $slice_x [expr {$trunk_y + [ord::microns_to_dbu 2]}]]
    set upper $net
  }

  dict for {key group_leaves} $strip_groups {
    lassign $key group_strip gate
    if {$group_strip != $strip} continue
    if {$gate eq "free"} {
      set gate [odb::dbInst_create $block $free_master clock_free_buffer_$strip]
      set gated_net [odb::dbNet_create $block clock_free_$strip]
      $gated_net setSigType CLOCK
      [$gate findITerm Y] connect $gated_net
      set gate_input [$gate findITerm A]
    } else {
      set gated_net [[$gate findITerm GCLK] getNet]
      set gate_input [$gate findITerm CLK]
      $gate_input disconnect
    }
    $gate_input connect $upper
    lassign [middle [lmap leaf $group_leaves {$leaf findITerm A}]] x y
    place_cell $gate [list [expr {$x - [ord::microns_to_dbu 1]}] $y]
    lappend gate_inputs $gate_input

    # a distribution buffer for each 25 um of the group's width
    set places [lsort -integer -index 1 [lmap leaf $group_leaves {list $leaf {*}[middle [list [$leaf findITerm A]]]}]]
    set runs {}
    set run {}
    foreach place $places {
      if {[llength $run] && [lindex $place 1] - [lindex $run 0 1] > $distribution_span} {
        lappend runs $run
        set run {}
      }
      lappend run $place
    }
    lappend runs $run
    foreach run $runs {
      set net [odb::dbNet_create $block clock_group_$distribution_buffers]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $tree_master clock_group_buffer_$distribution_buffers]
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm Y] connect $net
      foreach place $run {
        set input [[lindex $place 0] findITerm A]
        $input disconnect
        $input connect $net
      }
      place_cell $buffer [middle [lmap place $run {[lindex $place 0] findITerm A}]]
      incr distribution_buffers
    }
  }

  # root and branch at the middle of the strip's gates
  foreach level {root branch} {
    place_cell [$block findInst clock_strip_${level}_buffer_$strip] [middle $gate_inputs]
  }
}
puts "strips: [llength $taps] taps, $distribution_buffers distribution buffers, [llength $inner] tree buffers removed"

# nets of the removed buffers, empty once their leaves have moved
remove_empty_nets $emptied

# trunk
# A balanced binary tree along the south strip: each buffer sits midway
# between the two that it drives, and a segment longer than 100 um (the
# 120 um from the middle to each half) gets a repeater at its middle on both
# sides.
set repeat_length [ord::microns_to_dbu 100]
set nodes $taps
set level 0
set repeaters 0
while {[llength $nodes] > 1} {
  set parents {}
  foreach {first second} $nodes {
    set name clock_trunk_${level}_[llength $parents]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $tree_master ${name}_buffer]
    [$buffer findITerm Y] connect $net
    set x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    place_cell $buffer [list $x $trunk_y]
    foreach node [list $first $second] {
      lassign $node child child_x
      if {abs($child_x - $x) > $repeat_length} {
        set repeater_net [odb::dbNet_create $block clock_trunk_repeat_$repeaters]
        $repeater_net setSigType CLOCK
        set repeater [odb::dbInst_create $block $tree_master clock_trunk_repeat_buffer_$repeaters]
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        [$child findITerm A] connect $repeater_net
        place_cell $repeater [list [expr {($child_x + $x) / 2}] $trunk_y]
        incr repeaters
      } else {
        [$child findITerm A] connect $net
      }
    }
    lappend parents [list $buffer $x]
  }
  set nodes $parents
  incr level
}
set trunk_root [lindex $nodes 0 0]
[$trunk_root findITerm A] connect $port_net
puts "trunk: $level levels, $repeaters repeaters"

# each strip balanced against its slice
# The slice's registers take the clock slice_register_arrival_ps after its
# pin, as the slice's own session measures it. The replica lacks the wires
# of the slice's 44 um climb from its pin to its root and of its branches,
# so while a strip's registers lead by more than 12 ps at the slow corner, a
# buffer goes in ahead of the strip's root. Both sides are taken midway
# between early and late arrival, as the port budgets take them.
source build/smu_slice/views/smu_slice_clock.tcl
proc strip_leads {} {
  global block slices slice_register_arrival_ps
  set strip_pins {}
  set slice_arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [expr {[dict get $corners ss] * 1e12}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set slice_arrivals [lsearch -exact -index 0 $slices $iterm] [expr {$arrival + $slice_register_arrival_ps}]
      continue
    }
    set net [$iterm getNet]
    while {![string match clock_tap_* [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]
      set net [[[$driver getInst] findITerm $input] getNet]
    }
    if {[regexp {^clock_tap_([0-9]+)$} [$net getName] -> strip]} {
      dict lappend strip_pins $strip $arrival
    }
  }
  set leads {}
  dict for {strip arrivals} $strip_pins {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set leads $strip [expr {[dict get $slice_arrivals $strip] - $mean}]
  }
  return $leads
}
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_buffers 0
estimate_parasitics -placement
for {set round 0} {$round < 6} {incr round} {
  set added 0
  dict for {strip lead} [strip_leads] {
    if {$lead <= 12} continue
    set root [$block findInst clock_strip_root_buffer_$strip]
    set net [odb::dbNet_create $block clock_strip_delay_$delay_buffers]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clock_strip_delay_buffer_$delay_buffers]
    set root_input [$root findITerm A]
    [$buffer findITerm A] connect [$root_input getNet]
    $root_input disconnect
    $root_input connect $net
    [$buffer findITerm Y] connect $net
    place_cell $buffer [middle [list $root_input]]
    incr delay_buffers
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
dict for {strip lead} [strip_leads] {
  puts [format "balance: strip %d's registers %.1f ps ahead of slice %d's at SS" $strip $lead $strip]
}
puts "balance: $delay_buffers delay buffers in the strips"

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
# The ingest ports take their delay cells first. The allowance above the
# default is left from the ingest ports' BUFx2 chains before them.
set hold_margin_ps 10
repair_timing -setup -setup_margin $setup_margin_ps
source flow/erodium_smu/ingest_delay.tcl
ingest_port_buffers
ingest_delay_cells 12.5
repair_hold $hold_margin_ps -max_buffer_percent 40

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_clock_skew
report_summary cts
save_stage cts
