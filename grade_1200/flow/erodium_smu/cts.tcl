# no dummy loads on the tree
# At 0.833 ns the tree builder hung two dummy loads on the top's leaves,
# whose inputs then read 118.5 ps of slew at SS against the 90 ps limit (run
# grade-route-5). Everything of clk above the leaves is rebuilt anyway.
rename clock_tree_synthesis release_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  release_clock_tree_synthesis {*}$args -dont_use_dummy_load
}

# revision tie pairs, each abutted at its driving tie's place
# Each pair is locked where its driving tie was placed, or at the nearest
# row position clear of fixed cells. The legaliser then moves the cells
# that it overlaps.
proc place_revision_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_reg_host\.g_revision\\?\[(\d+)\\?\]\.u_tie\.[^.]+\.u_(drive|other)$} [$inst getName] -> bit role]} {
      dict set pairs $bit $role $inst
    }
  }
  if {[dict size $pairs] != 8} {
    error "found [dict size $pairs] revision tie pairs, not 8"
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set reach [ord::microns_to_dbu 10]
  dict for {bit roles} $pairs {
    set pair [list [dict get $roles drive] [dict get $roles other]]
    lassign [[lindex $pair 0] getLocation] target_x target_y
    set width [tcl::mathop::+ {*}[lmap inst $pair {[$inst getMaster] getWidth}]]
    set candidates {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set y [$row_box yMin]
      if {abs($y - $target_y) > $reach} continue
      set site [[$row getSite] getWidth]
      set first [expr {[$row_box xMin] + (max(0, $target_x - $reach - [$row_box xMin]) / $site) * $site}]
      for {set x $first} {$x + $width <= min([$row_box xMax], $target_x + $reach)} {incr x $site} {
        lappend candidates [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $x $y [$row getOrient] [$row_box yMax]]
      }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate -> x y orient top
      if {[overlaps [list $x $y [expr {$x + $width}] $top] $fixed]} continue
      foreach inst $pair {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr x [[$inst getMaster] getWidth]
      }
      lappend fixed [list [lindex $candidate 1] $y $x $top]
      set placed 1
      break
    }
    if {!$placed} {
      error "no row position within 10 um for revision bit $bit"
    }
  }
  return [concat {*}[lmap {bit roles} $pairs {dict values $roles}]]
}

# spare flops beyond the clock's reach
# The north strip has no clock tree, so its groups' flops had their clock
# tied, 64 of 96 (run grade-route-5). Such a group's flops are placed beside
# the nearest register whose leaf has no spare flop yet, and take its clock.
# The group's other cells stay at its site.
proc clock_far_spare_flops {} {
  lassign [tree_registers] points nets
  set used {}
  set far {}
  foreach inst [spare_instances spare] {
    if {![string match spare_*_dff_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[tied $clock_pin spare]} {
      dict lappend far [spare_group $inst spare] $inst
    } else {
      dict set used [$clock_pin getNet] 1
    }
  }
  set moved 0
  dict for {group flops} $far {
    set free_points {}
    set free_nets {}
    foreach point $points net $nets {
      if {![dict exists $used $net]} {
        lappend free_points $point
        lappend free_nets $net
      }
    }
    if {![llength $free_points]} {
      error "no leaf without spare flops left for group $group"
    }
    lassign [nearest [mean_point [lmap inst $flops {centre $inst}]] $free_points] index
    set net [lindex $free_nets $index]
    lassign [lindex $free_points $index] x y
    foreach inst $flops {
      set clock_pin [$inst findITerm CLK]
      set tie [$clock_pin getNet]
      $inst setDoNotTouch 0
      $tie setDoNotTouch 0
      $clock_pin disconnect
      $clock_pin connect $net
      $tie setDoNotTouch 1
      $inst setDoNotTouch 1
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
    dict set used $net 1
  }
  puts "spares: $moved flops moved to leaves of the tree"
}

source flow/erodium_smu/release_cts.tcl

set revision_cells [place_revision_pairs]

# spare groups
# Release 1.2's rule: a group within 40 um of every logic cell, each
# group's flops on the leaf of the nearest register within 20 um.
add_built_spares 40
clock_far_spare_flops
detailed_placement
check_placement -verbose
global_connect

# the pairs kept as they are by later repair, once their supplies are joined
foreach inst $revision_cells {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_summary cts_spares
save_stage cts
