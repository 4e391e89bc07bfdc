proc middle {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> item_x item_y
    set x [expr {$x + $item_x / [llength $iterms]}]
    set y [expr {$y + $item_y / [llength $iterms]}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc place_cell {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# tree builder's cells below a clock net
# Gives each clock gate's leaves (the free registers' under ""), the inner
# buffers above them, and the sinks that hang on an inner buffer.
proc tree_cell {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[$iterm isInputSignal] && ([string match BUFx* $master] || [string match ICG* $master])}]
}

proc clock_tree_cells {port_net} {
  set leaves {}
  set inner {}
  set strays {}
  set queue [list [list $port_net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate
    foreach iterm [$net getITerms] {
      if {![tree_cell $iterm]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set tree_loads {}
      set sinks {}
      foreach load [$output getITerms] {
        if {[tree_cell $load]} {
          lappend tree_loads $load
        } elseif {[$load isInputSignal]} {
          lappend sinks $load
        }
      }
      if {[llength $tree_loads]} {
        lappend inner $inst
        lappend queue [list $output $gate]
        if {[llength $sinks]} {
          dict lappend strays $gate {*}$sinks
        }
      } else {
        dict lappend leaves $gate $inst
      }
    }
  }
  return [list $leaves $inner $strays]
}

# inner buffers removed, giving the nets that they were on
proc remove_tree_buffers {inner} {
  set emptied {}
  foreach inst $inner {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set emptied [$iterm getNet] 1
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  return [dict keys $emptied]
}

# sinks that hung on the removed buffers get leaves of their own
proc add_stray_leaves {strays leaves} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set stray_leaves 0
  dict for {gate sinks} $strays {
    set net [odb::dbNet_create $block clock_stray_$stray_leaves]
    $net setSigType CLOCK
    set leaf [odb::dbInst_create $block $leaf_master clock_stray_buffer_$stray_leaves]
    [$leaf findITerm Y] connect $net
    place_cell $leaf [middle $sinks]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    dict lappend leaves $gate $leaf
    incr stray_leaves
  }
  return $leaves
}

# nets of the removed buffers, once their loads have moved
proc remove_empty_nets {nets} {
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
