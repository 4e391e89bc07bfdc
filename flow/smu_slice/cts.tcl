source flow/openroad.tcl
source flow/summary.tcl
load_stage repair
read_constraints flow

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, three times M5's 19.
set_wire_rc -clock -layer M5

# bank clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers: the banks are hung on the register tree once it is built.
set block [ord::get_db_block]
set bank_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  foreach term {rclk wclk} {
    set iterm [$inst findITerm $term]
    $iterm disconnect
    dict lappend bank_pairs [expr {$bank / 2}] $iterm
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
# tree is built without it.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# buffers to the middle of their loads
# The tree builder left some leaf buffers up to 55 um from the registers
# that they drive (93 ps of clock slew there once routed), and moving only
# the leaves left their parents behind: one branch buffer drove eleven
# leaves 50 um away, and its registers came 51 ps after the mean. Every
# buffer of the tree moves to the middle of its loads, the deepest first,
# so that each one follows the branch that it drives. Clock gates stay put.
set levels {}
set queue [list [list [$block findNet clk] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : [string match BUFx* $master] ? "Y" : ""}]
    if {$output eq "" || [[$inst findITerm $output] getNet] eq "NULL"} continue
    lappend levels [list $inst [expr {$level + 1}]]
    lappend queue [list [[$inst findITerm $output] getNet] [expr {$level + 1}]]
  }
}
foreach item [lsort -integer -decreasing -index 1 $levels] {
  set inst [lindex $item 0]
  if {![string match BUFx* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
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
    $inst setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}]
  }
}

# one buffer a bank pair, in the channel that the pair's pins face
set bank_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set bank_buffers {}
dict for {pair pins} $bank_pairs {
  set net [odb::dbNet_create $block bank_clock_$pair]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_buffer_$pair]
  set x 0
  set y 0
  foreach iterm $pins {
    $iterm connect $net
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend bank_buffers $buffer
}

# the ungated register tree: nets reached from clk through buffers only
set tree_nets {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $bank_buffers} continue
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# banks on the register tree
# The banks' inputs need about 50 ps of hold and their paths have over 400 ps
# of setup slack either way, so the banks are clocked ahead of the registers:
# the bank buffers take the tree net that brings them closest to
# bank_advance_ps ahead of the registers' mean arrival at the slow corner.
set bank_advance_ps 80
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk ss] - $bank_advance_ps}]
set bank_pins [concat {*}[dict values $bank_pairs]]
set best_error inf
foreach net $tree_nets {
  foreach buffer $bank_buffers {
    [$buffer findITerm A] connect $net
  }
  estimate_parasitics -placement
  set arrival 0
  foreach iterm $bank_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [expr {$arrival + [get_property $pin arrival_max_rise] / [llength $bank_pins]}]
  }
  if {abs($arrival - $target) < $best_error} {
    set best_error [expr {abs($arrival - $target)}]
    set best_net $net
    set best_arrival $arrival
  }
  foreach buffer $bank_buffers {
    [$buffer findITerm A] disconnect
  }
}
foreach buffer $bank_buffers {
  [$buffer findITerm A] connect $best_net
}
puts [format "banks: on %s, %.1f ps at the slow corner against the registers' %.1f ps" \
  [$best_net getName] $best_arrival [expr {$target + $bank_advance_ps}]]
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
