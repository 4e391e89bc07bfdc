# a name of the synthesised netlist as the database spells it
proc eco_db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the start database"
  }
  return $inst
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name in the libraries read"
  }
  return $master
}

# the net of a pin, made if the pin has none
proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# a net that the patch names: a leaf of the start, a new cell's output or a port
proc eco_net {spec} {
  lassign $spec kind name pin
  switch $kind {
    leaf {
      return [eco_pin_net [eco_find_inst $name] $pin]
    }
    new {
      return [eco_pin_net [[ord::get_db_block] findInst $name] $pin]
    }
    port {
      set block [ord::get_db_block]
      set bterm [$block findBTerm "$name\[$pin\]"]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm $name]
      }
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port $name bit $pin"
      }
      return [$bterm getNet]
    }
  }
  error "eco: $kind nets are not patched"
}

proc eco_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

# cells whose outputs nothing reads any more, removed back to the registers
proc eco_sweep {net_names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $net_names]} {
    set net [$block findNet [lindex $net_names 0]]
    set net_names [lrange $net_names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set read 1
      }
    }
    if {$read} continue

    set removable 1
    set inputs {}
    set outputs [list $net]
    foreach inst $drivers {
      if {[eco_sequential $inst] || [$inst isDoNotTouch]} {
        set removable 0
      }
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {![$iterm isOutputSignal]} {
          lappend inputs [$other getName]
        } elseif {$other ne $net} {
          if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
            set removable 0
          }
          lappend outputs $other
        }
      }
    }
    if {!$removable} continue
    foreach inst $drivers {
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach output [lsort -unique $outputs] {
      odb::dbNet_destroy $output
    }
    lappend net_names {*}$inputs
  }
  return $removed
}

# the patch that flow/eco_patch.py wrote, applied to the loaded database:
# new cells and ties made, the changed registers' inputs moved to them, and
# the old logic swept; gives the new cells, the nets to route again and
# each named tie with the other ties of its pair
proc apply_eco_patch {patch_file} {
  source $patch_file
  set block [ord::get_db_block]
  set added {}
  set ties {}

  foreach cell $eco_cells {
    lassign $cell name master
    lappend added [odb::dbInst_create $block [eco_master $master] $name]
  }
  set pairs {}
  foreach tie $eco_ties {
    lassign $tie name master partners
    set pair {}
    foreach cell [concat [list [list $name $master]] $partners] {
      lassign $cell cell_name cell_master
      set inst [$block findInst [eco_db_name $cell_name]]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [eco_master $cell_master] [eco_db_name $cell_name]]
        lappend ties $inst
        lappend added $inst
      }
      lappend pair $inst
    }
    lappend pairs $pair
  }

  foreach connection $eco_pins {
    lassign $connection name pin spec
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm connect [eco_net $spec]
  }

  set old_nets {}
  set touched {}
  foreach sink $eco_sinks {
    lassign $sink name pin spec
    set iterm [[eco_find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_nets [$old getName]
      $iterm disconnect
    }
    set net [eco_net $spec]
    $iterm connect $net
    lappend touched [$net getName]
  }
  set removed [eco_sweep $old_nets]

  # the ties stay for a later change in metal alone; supplies first, since
  # global_connect skips a dont_touch cell (ODB-0383)
  global_connect
  foreach inst $ties {
    $inst setDoNotTouch 1
  }

  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  puts "eco: [llength $eco_sinks] register inputs patched, [llength $added] cells added, $removed removed"
  return [list $added [lsort -unique $touched] $pairs]
}

# each new cell put at the mean place of the placed cells that it connects
# to, in rounds, so that chains of new cells settle between their ends;
# gives the cells that connect to none
proc eco_initial_places {insts} {
  set waiting $insts
  while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
      } else {
        lappend still $inst
      }
    }
    if {[llength $still] == [llength $waiting]} {
      return $still
    }
    set waiting $still
  }
  return {}
}

# each tie pair abutted in the free row space nearest its driving tie's
# place, and locked there before the other new cells are legalised
proc eco_place_pairs {pairs} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 10]
  foreach pair $pairs {
    lassign [[lindex $pair 0] getLocation] target_x target_y
    set width 0
    foreach inst $pair {
      incr width [[$inst getMaster] getWidth]
    }
    set nearby {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [lsearch -exact $pair $inst] >= 0} continue
      set box [$inst getBBox]
      if {abs([$box xMin] - $target_x) < 2 * $reach && abs([$box yMin] - $target_y) < $reach} {
        lappend nearby [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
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
      set free 1
      foreach box $nearby {
        lassign $box x0 y0 x1 y1
        if {$x0 < $x + $width && $x1 > $x && $y0 < $top && $y1 > $y} {
          set free 0
          break
        }
      }
      if {!$free} continue
      foreach inst $pair {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr x [[$inst getMaster] getWidth]
      }
      set placed 1
      break
    }
    if {!$placed} {
      error "eco: no free room within 10 um for the ties of [[lindex $pair 0] getName]"
    }
  }
}
